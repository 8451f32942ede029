// ---------------------------------------------------------------------------
// fakeram7_64x256.sv  Simulation model of the 64x256 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // A write leaves the read port unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
