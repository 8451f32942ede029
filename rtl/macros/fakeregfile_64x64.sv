// ---------------------------------------------------------------------------
// fakeregfile_64x64.sv  Simulation model of the 64x64 register file
// ---------------------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] mem [64];

  // Stuck-at-1 cell for the testbench's BIST fault run
  // +macro_fault_64x64 sticks bit 0 of word 0 at 1 in every copy of this macro.
  bit faulty;

  initial faulty = $test$plusargs("macro_fault_64x64");

  function automatic logic [$bits(rdata_out)-1:0] stuck_bit(input logic [$bits(raddr_in)-1:0] address);
    stuck_bit = '0;
    stuck_bit[0] = faulty && address == '0;
  endfunction

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word written at the same edge returns the old data
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] | stuck_bit(raddr_in);
  end

endmodule
