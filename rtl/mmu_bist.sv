// ---------------------------------------------------------------------------
// mmu_bist.sv  March C- controller for all macros
// ---------------------------------------------------------------------------

module mmu_bist (
  input  logic        clk,
  input  logic        core_rst,

  // Start and drain
  input  logic        start_pin,
  input  logic        start_request,
  input  logic [3:0]  unit_idle,
  output logic        unit_reset,
  output logic        drain,

  // Status
  output logic        running,
  output logic        done,
  output logic [16:0] fail,

  // 128x64 bundle
  output logic        b128_sel,
  output logic        b128_ce,
  output logic        b128_we,
  output logic [6:0]  b128_addr,
  output logic        b128_invert,
  output logic        b128_checker,

  // 64x256 bundle
  output logic        b256_sel,
  output logic        b256_ce,
  output logic        b256_we,
  output logic [5:0]  b256_addr,
  output logic        b256_invert,
  output logic        b256_checker,

  // 32x46 bundle
  output logic        b32_sel,
  output logic        b32_ce,
  output logic        b32_we,
  output logic [4:0]  b32_addr,
  output logic        b32_invert,
  output logic        b32_checker,

  // 64x64 bundle
  output logic        b64_sel,
  output logic        b64_ce,
  output logic        b64_we,
  output logic [5:0]  b64_addr,
  output logic        b64_invert,
  output logic        b64_checker,

  output logic        b_clear,
  input  logic [16:0] macro_fail
);

  // A run on an idle block takes 2,568 cycles from the edge that leaves IDLE
  // to the edge that sets done: 4 drain cycles, 2,560 march operations
  // (2 backgrounds x 10 operations x 128 words, every geometry in parallel),
  // 3 cycles for the last read to reach the fail register and 1 clear cycle.
  localparam logic [1:0] SETTLE_LAST  = 2'd3;
  localparam logic [1:0] COMPARE_LAST = 2'd2;
  localparam logic [1:0] CLEAR_LAST   = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] count;
  logic       start_pin_q;
  logic       start_pin_last;
  logic       start;
  logic       background;
  logic [2:0] element;
  logic [6:0] address;
  logic       operation;
  logic       descending;
  logic       two_operations;
  logic       last_operation;
  logic       last_address;
  logic       write_operation;
  logic       data_value;
  logic       march;
  logic       collar_select;

  // Start pin boundary register
  always_ff @(posedge clk) begin
    start_pin_q    <= start_pin;
    start_pin_last <= start_pin_q;
  end

  assign start = (start_pin_q && !start_pin_last) || start_request;

  // March element decode
  assign descending      = element == 3'd3 || element == 3'd4;
  assign two_operations  = element != 3'd0 && element != 3'd5;
  assign last_operation  = !two_operations || operation;
  assign last_address    = descending ? address == 7'd0 : address == 7'd127;
  assign write_operation = element == 3'd0 || operation;
  assign data_value      = operation ^ (element == 3'd2 || element == 3'd4);
  assign march           = state == MARCH;

  // Run sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state         <= IDLE;
      count         <= 2'd0;
      drain         <= 1'b0;
      done          <= 1'b0;
      fail          <= '0;
      b_clear       <= 1'b0;
      collar_select <= 1'b0;
    end else begin
      b_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state   <= DRAIN;
            count   <= 2'd0;
            drain   <= 1'b1;
            done    <= 1'b0;
            fail    <= '0;
            b_clear <= 1'b1;
          end
        end

        // Wait for four idle cycles in a row, since a lookup can still be
        // accepted in the cycle after drain rises
        DRAIN: begin
          if (!(&unit_idle)) begin
            count <= 2'd0;
          end else if (count == SETTLE_LAST) begin
            state         <= MARCH;
            collar_select <= 1'b1;
          end else begin
            count <= count + 2'd1;
          end
        end

        MARCH: begin
          if (last_operation && last_address && element == 3'd5 && background) begin
            state <= FINISH;
            count <= 2'd0;
          end
        end

        // Last compares, capture of the result, then one clear cycle
        FINISH: begin
          count <= count + 2'd1;
          if (count == COMPARE_LAST) begin
            fail <= macro_fail;
          end else if (count == CLEAR_LAST) begin
            state         <= IDLE;
            drain         <= 1'b0;
            done          <= 1'b1;
            collar_select <= 1'b0;
          end
        end
      endcase
    end
  end

  assign running = drain;

  // End-of-run clear of every core unit
  always_ff @(posedge clk) begin
    unit_reset <= core_rst || (state == FINISH && count == COMPARE_LAST);
  end

  // March position
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      background <= 1'b0;
      element    <= 3'd0;
      address    <= 7'd0;
      operation  <= 1'b0;
    end else if (march && !last_operation) begin
      operation <= 1'b1;
    end else if (march && !last_address) begin
      operation <= 1'b0;
      address   <= descending ? address - 7'd1 : address + 7'd1;
    end else if (march && element == 3'd5) begin
      operation  <= 1'b0;
      element    <= 3'd0;
      address    <= 7'd0;
      background <= !background;
    end else if (march) begin
      operation <= 1'b0;
      element   <= element + 3'd1;
      address   <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
    end
  end

  // Collar bundles
  always_ff @(posedge clk) begin
    if (core_rst) begin
      b128_ce <= 1'b0;
      b256_ce <= 1'b0;
      b32_ce  <= 1'b0;
      b64_ce  <= 1'b0;
    end else begin
      b128_ce <= march;
      b256_ce <= march && !address[6];
      b32_ce  <= march && address[6:5] == 2'd0;
      b64_ce  <= march && !address[6];
    end
  end

  always_ff @(posedge clk) begin
    b128_we      <= write_operation;
    b128_addr    <= address;
    b128_invert  <= data_value;
    b128_checker <= background;
    b256_we      <= write_operation;
    b256_addr    <= address[5:0];
    b256_invert  <= data_value;
    b256_checker <= background;
    b32_we       <= write_operation;
    b32_addr     <= address[4:0];
    b32_invert   <= data_value;
    b32_checker  <= background;
    b64_we       <= write_operation;
    b64_addr     <= address[5:0];
    b64_invert   <= data_value;
    b64_checker  <= background;
  end

  assign b128_sel = collar_select;
  assign b256_sel = collar_select;
  assign b32_sel  = collar_select;
  assign b64_sel  = collar_select;

endmodule
