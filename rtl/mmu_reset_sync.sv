// ---------------------------------------------------------------------------
// mmu_reset_sync.sv  Core reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module mmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  mmu_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan test takes the reset straight from the pin
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
