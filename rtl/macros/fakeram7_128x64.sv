// ---------------------------------------------------------------------------
// fakeram7_128x64.sv  Simulation model of the 128x64 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // Stuck-at-1 cell for the testbench's BIST fault run
  // +macro_fault_128x64 sticks bit 0 of word 0 at 1 in every copy of this macro.
  bit faulty;

  initial faulty = $test$plusargs("macro_fault_128x64");

  function automatic logic [$bits(rd_out)-1:0] stuck_bit(input logic [$bits(addr_in)-1:0] address);
    stuck_bit = '0;
    stuck_bit[0] = faulty && address == '0;
  endfunction

  // A write leaves the read port unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= mem[addr_in] | stuck_bit(addr_in);
  end

endmodule
