// ---------------------------------------------------------------------------
// mmu_sram_128x64.sv  128x64 SRAM with BIST collar and clock gate
// ---------------------------------------------------------------------------

module mmu_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Functional access
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST collar
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_clk;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        pattern_even;
  logic        pattern_odd;
  logic        check_valid;
  logic        expect_even;
  logic        expect_odd;
  logic        mismatch;

  // Test pattern, bit j = invert ^ (checker & (j[0] ^ addr[0]))
  assign pattern_even = bist_invert ^ (bist_checker & bist_addr[0]);
  assign pattern_odd  = bist_invert ^ (bist_checker & !bist_addr[0]);

  // Collar multiplexers
  assign macro_ce    = bist_sel ? bist_ce : ce;
  assign macro_we    = bist_sel ? bist_we : we;
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {32{pattern_odd, pattern_even}} : wdata;

  mmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // Expected data of a BIST read
  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= bist_sel && bist_ce && !bist_we;
  end

  always_ff @(posedge clk) begin
    expect_even <= pattern_even;
    expect_odd  <= pattern_odd;
  end

  // Sticky fail flag
  assign mismatch = |(rdata ^ {32{expect_odd, expect_even}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear)
      bist_fail <= 1'b0;
    else if (check_valid && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
