// ---------------------------------------------------------------------------
// mmu_regfile_64x64.sv  64x64 register file with BIST collar and clock gates
// ---------------------------------------------------------------------------

module mmu_regfile_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Write port
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  // Read port
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // BIST collar
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        read_clk;
  logic        write_clk;
  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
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

  // Collar multiplexers, a BIST write uses the write port and a BIST read the read port
  assign macro_ren   = bist_sel ? bist_ce && !bist_we : ren;
  assign macro_wen   = bist_sel ? bist_ce && bist_we : wen;
  assign macro_raddr = bist_sel ? bist_addr : raddr;
  assign macro_waddr = bist_sel ? bist_addr : waddr;
  assign macro_wdata = bist_sel ? {32{pattern_odd, pattern_even}} : wdata;

  mmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  mmu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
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
