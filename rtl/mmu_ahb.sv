// ---------------------------------------------------------------------------
// mmu_ahb.sv  AHB-Lite slave and handshake to the core clock
// ---------------------------------------------------------------------------

module mmu_ahb (
  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Core side
  input  logic        clk,
  input  logic        core_rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  typedef enum logic [1:0] {
    READY,
    ERROR,
    LAUNCH,
    WAIT
  } bus_state_t;

  bus_state_t  state;
  logic        take;
  logic        map_table;
  logic        map_bist;
  logic        bad;
  logic        low_write;
  logic        phase_write;
  logic [6:0]  phase_addr;
  logic        high_write;
  logic        low_pending;
  logic        held_valid;
  logic [4:0]  held_index;
  logic [31:0] held_low;
  logic        mismatch;
  logic        launch;
  logic        commit_done;
  logic        core_rst_sync;

  // Handshake, hclk side
  logic        request;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [63:0] request_wdata;
  logic        acknowledge_sync;

  // Handshake, clk side
  logic        request_sync;
  logic        accept;
  logic        busy;
  logic        withdrawn;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  // ---------------------------------------------------------------------------
  // Bus side
  // ---------------------------------------------------------------------------

  // Address phase decode. NONSEQ and SEQ are told apart from IDLE and BUSY by
  // htrans[1] alone, so htrans[0] is not read.
  assign take      = hsel && hready && htrans[1];
  assign map_table = haddr[11:8] == 4'h0;
  assign map_bist  = haddr[11:3] == 9'h020;
  assign bad       = hsize != 3'd2 || haddr[1:0] != 2'd0 || !(map_table || map_bist);
  assign low_write = map_table && !haddr[2] && hwrite;

  // TABLE_HI write without a matching low half
  assign high_write = phase_write && !phase_addr[6] && phase_addr[0];
  assign mismatch   = high_write && !(held_valid && held_index == phase_addr[5:1]);

  // Handshake launch and completion
  assign launch      = hresetn && state == LAUNCH && !core_rst_sync && !mismatch && !request && !acknowledge_sync;
  assign commit_done = state == WAIT && acknowledge_sync && !core_rst_sync && !response_error && high_write;

  mmu_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  mmu_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Transfer state and registered responses
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state       <= READY;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      hrdata      <= 32'd0;
      low_pending <= 1'b0;
    end else begin
      low_pending <= 1'b0;
      hrdata      <= 32'd0;
      case (state)
        READY: begin
          hresp <= 1'b0;
          if (take && bad) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (take && low_write) begin
            low_pending <= 1'b1;
          end else if (take) begin
            state     <= LAUNCH;
            hreadyout <= 1'b0;
          end
        end

        ERROR: begin
          state     <= READY;
          hreadyout <= 1'b1;
        end

        // An open handshake, possibly left over from before a fabric
        // reset, has to end before this transfer can use it
        LAUNCH: begin
          if (core_rst_sync || mismatch) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_rst_sync || (acknowledge_sync && response_error)) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state     <= READY;
            hreadyout <= 1'b1;
            hrdata    <= phase_write ? 32'd0 : response_rdata;
          end
        end
      endcase
    end
  end

  // Data phase address
  always_ff @(posedge hclk) begin
    if (state == READY && take) begin
      phase_write <= hwrite;
      phase_addr  <= haddr[8:2];
    end
  end

  // Held low half
  always_ff @(posedge hclk) begin
    if (!hresetn)
      held_valid <= 1'b0;
    else if (low_pending)
      held_valid <= 1'b1;
    else if (commit_done)
      held_valid <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (low_pending) begin
      held_low   <= hwdata;
      held_index <= phase_addr[5:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // The request is reset by the core reset alone, so that a fabric reset
  // never withdraws a request that the core side may already have taken.
  always_ff @(posedge hclk) begin
    if (core_rst_sync)
      request <= 1'b0;
    else if (acknowledge_sync)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
  end

  // Held request data, stable from launch until the acknowledge. It has no
  // reset, because a reset could change it while the core side captures it.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_write <= phase_write;
      request_addr  <= phase_addr;
      request_wdata <= {hwdata, high_write ? held_low : hwdata};
    end
  end

  mmu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Core side. In core reset every open request is acknowledged with an
  // error. A request that drops before its response (a core reset seen late
  // on the bus side) is withdrawn, and its response is dropped.
  assign accept = !busy && !acknowledge && request_sync;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy        <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= request_sync;
    end else if (accept) begin
      busy      <= 1'b1;
      withdrawn <= 1'b0;
    end else if (busy && rsp_valid) begin
      busy        <= 1'b0;
      acknowledge <= request_sync && !withdrawn;
    end else if (busy) begin
      withdrawn <= withdrawn || !request_sync;
    end else begin
      acknowledge <= acknowledge && request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      req_valid <= 1'b0;
    else
      req_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= request_write;
      req_addr  <= request_addr;
      req_wdata <= request_wdata;
    end
  end

  // Response held for the bus side while acknowledge is high
  always_ff @(posedge clk) begin
    if (core_rst && !acknowledge) begin
      response_error <= 1'b1;
    end else if (busy && rsp_valid) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
