// ---------------------------------------------------------------------------
// mmu_table_cfg.sv  Table configuration store and BIST registers
// ---------------------------------------------------------------------------

module mmu_table_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Walker read port
  input  logic        rd_valid,
  input  logic [4:0]  rd_index,
  output logic        rd_ready,
  output logic [63:0] rd_word,
  output logic [31:0] enables,
  output logic        flush,

  // Core side of the AHB handshake
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // BIST status and start
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [16:0] bist_fail_bits,
  output logic        bist_start_request,

  // BIST collar of the store
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        table_access;
  logic [4:0]  word_index;
  logic        high_half;
  logic        table_refused;
  logic        walker_read;
  logic        commit;
  logic        table_read;
  logic        read_return;
  logic        read_enable;
  logic [31:0] bist_register;

  // Bit 63 of the store is never read, since the enable flop stands in for it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] store_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register decode, word n at byte address 8n
  assign table_access  = !req_addr[6];
  assign word_index    = req_addr[5:1];
  assign high_half     = req_addr[0];
  assign table_refused = table_access && bist_running;
  assign bist_register = req_addr[0] ? {15'd0, bist_fail_bits} : {29'd0, |bist_fail_bits, bist_done, bist_running};

  // Request pipeline. It has no reset, so that a request in flight during the
  // end-of-run clear is still answered.
  always_ff @(posedge clk) begin
    commit             <= req_valid && table_access && req_write && !bist_running;
    table_read         <= req_valid && table_access && !req_write && !bist_running;
    read_return        <= table_read;
    bist_start_request <= req_valid && !table_access && !req_addr[0] && req_write && req_wdata[0];
  end

  // Responses
  always_ff @(posedge clk) begin
    rsp_valid <= (req_valid && (!table_access || bist_running)) || commit || read_return;
    rsp_error <= req_valid && table_refused;
    if (read_return && high_half)
      rsp_rdata <= {enables[word_index], store_rdata[62:32]};
    else if (read_return)
      rsp_rdata <= store_rdata[31:0];
    else if (req_valid && !req_write && !table_access)
      rsp_rdata <= bist_register;
    else
      rsp_rdata <= 32'd0;
  end

  assign flush = commit;

  // Table enables
  always_ff @(posedge clk) begin
    if (rst)
      enables <= 32'd0;
    else if (commit)
      enables[word_index] <= req_wdata[63];
  end

  // Walker reads, which wait while the AHB side reads the store
  assign rd_ready    = !table_read && !bist_sel;
  assign walker_read = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (walker_read)
      read_enable <= enables[rd_index];
  end

  assign rd_word = {read_enable, store_rdata[62:0]};

  mmu_regfile_64x64 u_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wen          (commit && !rst),
    .waddr        ({1'b0, word_index}),
    .wdata        (req_wdata),
    .ren          (walker_read || table_read),
    .raddr        (table_read ? {1'b0, word_index} : {1'b0, rd_index}),
    .rdata        (store_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
