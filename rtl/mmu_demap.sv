// ---------------------------------------------------------------------------
// mmu_demap.sv  Demap port, walk cancel and TLB sweep control
// ---------------------------------------------------------------------------

module mmu_demap (
  input  logic         clk,
  input  logic         rst,

  // Demap port
  input  logic         ls_demap_valid,
  output logic         ls_demap_ready,
  input  logic         ls_demap_kind,
  input  logic [15:0]  ls_demap_ctx,
  input  logic [47:13] ls_demap_va,

  // BIST drain and lookup ready
  input  logic         drain,
  output logic         block,

  // Walk cancel and fill control
  output logic         cancel_valid,
  output logic         cancel_kind,
  output logic [15:0]  cancel_ctx,
  output logic [47:28] cancel_va,
  input  logic         fills_old,
  input  logic         fills_sent,
  output logic         fill_stop,

  // TLB sweep
  output logic         sweep_start,
  output logic         sweep_kind,
  output logic [15:0]  sweep_ctx,
  output logic [47:13] sweep_va,
  input  logic         itlb_sweep_busy,
  input  logic         dtlb_sweep_busy,

  // Idle flags
  input  logic         itlb_idle,
  input  logic         dtlb_idle,
  output logic         lookups_idle,
  output logic         idle
);

  localparam logic [2:0] DEMAP_IDLE  = 3'd0;
  localparam logic [2:0] DEMAP_FILL  = 3'd1;
  localparam logic [2:0] DEMAP_DRAIN = 3'd2;
  localparam logic [2:0] DEMAP_START = 3'd3;
  localparam logic [2:0] DEMAP_SWEEP = 3'd4;

  logic        accept;
  logic        accepted;
  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        request_kind;
  logic [15:0] request_ctx;
  logic [47:13] request_va;

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  // The request registers load while ready is high and hold from acceptance
  assign accept = ls_demap_valid && ls_demap_ready;

  always_ff @(posedge clk) begin
    if (ls_demap_ready) begin
      request_kind <= ls_demap_kind;
      request_ctx  <= ls_demap_ctx;
      request_va   <= ls_demap_va;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // In the cycle after acceptance the walker cancels matching walks and
  // drops matching fills that have not been sent. Fills that were already
  // in the buffer then go out, the fill path empties, and the sweep runs.
  always_comb begin
    state_next = state;
    case (state)
      DEMAP_IDLE: begin
        if (accepted) begin
          state_next = DEMAP_FILL;
        end
      end
      DEMAP_FILL: begin
        if (!fills_old) begin
          state_next = DEMAP_DRAIN;
        end
      end
      DEMAP_DRAIN: begin
        if (!fills_sent) begin
          state_next = DEMAP_START;
        end
      end
      DEMAP_START: begin
        state_next = DEMAP_SWEEP;
      end
      default: begin
        if (!itlb_sweep_busy && !dtlb_sweep_busy) begin
          state_next = DEMAP_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted       <= 1'b0;
      state          <= DEMAP_IDLE;
      ls_demap_ready <= 1'b0;
    end
    else begin
      accepted       <= accept;
      state          <= state_next;
      ls_demap_ready <= !drain && !accept && !accepted && state == DEMAP_IDLE;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  // A lookup accepted in the cycle of the demap goes ahead of it, so the
  // lookup ready falls from the next cycle on.
  assign block = accept || accepted || state != DEMAP_IDLE || drain;

  assign cancel_valid = accepted;
  assign cancel_kind  = request_kind;
  assign cancel_ctx   = request_ctx;
  assign cancel_va    = request_va[47:28];

  // No fill leaves the buffer while its cancel compare is made
  assign fill_stop = accepted || state == DEMAP_DRAIN || state == DEMAP_START || state == DEMAP_SWEEP;

  assign sweep_start = state == DEMAP_START;
  assign sweep_kind  = request_kind;
  assign sweep_ctx   = request_ctx;
  assign sweep_va    = request_va;

  assign lookups_idle = itlb_idle && dtlb_idle;
  assign idle         = state == DEMAP_IDLE && !accepted;

endmodule
