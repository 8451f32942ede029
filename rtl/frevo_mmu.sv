// ---------------------------------------------------------------------------
// frevo_mmu.sv  Multithreaded MMU with hardware table walk
// ---------------------------------------------------------------------------

module frevo_mmu #(
  parameter int WALK_SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Instruction lookup
  input  logic         if_req_valid,
  output logic         if_req_ready,
  input  logic [47:0]  if_req_va,
  input  logic [15:0]  if_req_ctx,
  input  logic [2:0]   if_req_tid,
  output logic         if_rsp_valid,
  output logic [1:0]   if_rsp_status,
  output logic [2:0]   if_rsp_tid,
  output logic [39:0]  if_rsp_pa,
  output logic [7:0]   if_rsp_attr,
  output logic         if_done_valid,
  output logic [2:0]   if_done_tid,
  output logic         if_done_fault,

  // Data lookup
  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic [47:0]  ls_req_va,
  input  logic [15:0]  ls_req_ctx,
  input  logic [2:0]   ls_req_tid,
  output logic         ls_rsp_valid,
  output logic [1:0]   ls_rsp_status,
  output logic [2:0]   ls_rsp_tid,
  output logic [39:0]  ls_rsp_pa,
  output logic [7:0]   ls_rsp_attr,
  output logic         ls_done_valid,
  output logic [2:0]   ls_done_tid,
  output logic         ls_done_fault,

  // Demap
  input  logic         ls_demap_valid,
  output logic         ls_demap_ready,
  input  logic         ls_demap_kind,
  input  logic [15:0]  ls_demap_ctx,
  input  logic [34:0]  ls_demap_va,

  // L2
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_addr,
  output logic [2:0]   l2_req_id,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [2:0]   l2_rsp_id,
  input  logic [127:0] l2_rsp_data,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         bist_start,
  output logic         bist_done
);

  // Resets
  logic                  core_rst;
  logic                  unit_reset;

  // Lookups
  logic                  lookup_block;
  logic                  if_miss_valid;
  logic [2:0]            if_miss_tid;
  logic [15:0]           if_miss_ctx;
  logic [47:13]          if_miss_va;
  logic                  if_miss_accept;
  logic                  ls_miss_valid;
  logic [2:0]            ls_miss_tid;
  logic [15:0]           ls_miss_ctx;
  logic [47:13]          ls_miss_va;
  logic                  ls_miss_accept;
  logic                  itlb_idle;
  logic                  dtlb_idle;

  // Fills
  logic                  itlb_fill_valid;
  logic                  itlb_fill_ready;
  logic [15:0]           itlb_fill_ctx;
  logic [47:13]          itlb_fill_va;
  logic [39:13]          itlb_fill_pa;
  logic [7:0]            itlb_fill_attr;
  logic [1:0]            itlb_fill_size;
  logic [2:0]            itlb_fill_tag;
  logic                  itlb_fill_done;
  logic [2:0]            itlb_fill_done_tag;
  logic                  dtlb_fill_valid;
  logic                  dtlb_fill_ready;
  logic [15:0]           dtlb_fill_ctx;
  logic [47:13]          dtlb_fill_va;
  logic [39:13]          dtlb_fill_pa;
  logic [7:0]            dtlb_fill_attr;
  logic [1:0]            dtlb_fill_size;
  logic [2:0]            dtlb_fill_tag;
  logic                  dtlb_fill_done;
  logic [2:0]            dtlb_fill_done_tag;
  logic [WALK_SLOTS-1:0] itlb_fill_release;
  logic [WALK_SLOTS-1:0] dtlb_fill_release;

  // Sweep
  logic                  sweep_start;
  logic                  sweep_kind;
  logic [15:0]           sweep_ctx;
  logic [47:13]          sweep_va;
  logic                  itlb_sweep_busy;
  logic                  dtlb_sweep_busy;

  // Miss queue and walker
  logic [15:0]           merge_ctx;
  logic [47:13]          merge_va;
  logic                  merge_hit;
  logic [2:0]            merge_slot;
  logic [WALK_SLOTS-1:0] slot_open;
  logic                  join_valid;
  logic [2:0]            join_slot;
  logic                  join_port;
  logic                  start_request;
  logic [2:0]            start_tid;
  logic [1:0]            start_ports;
  logic                  start_grant;
  logic [2:0]            start_slot;
  logic [47:13]          start_va;
  logic [15:0]           start_ctx;
  logic [WALK_SLOTS-1:0] end_valid;
  logic [WALK_SLOTS-1:0] end_fault;
  logic [WALK_SLOTS-1:0] end_fill;

  // Walk cache
  logic                  wc_flush;
  logic [5:0]            wc_probe_index;
  logic                  wc_probe_valid;
  logic [39:12]          wc_probe_tag;
  logic                  wc_read;
  logic [5:0]            wc_read_index;
  logic [511:0]          wc_read_data;
  logic                  wc_write_low;
  logic                  wc_write_high;
  logic [5:0]            wc_write_index;
  logic [39:12]          wc_write_tag;
  logic [255:0]          wc_write_data;

  // Demap
  logic                  cancel_valid;
  logic                  cancel_kind;
  logic [15:0]           cancel_ctx;
  logic [47:28]          cancel_va;
  logic                  fills_old;
  logic                  fills_sent;
  logic                  fill_stop;

  // Table configuration
  logic                  cfg_rd_valid;
  logic [4:0]            cfg_rd_index;
  logic                  cfg_rd_ready;
  logic [63:0]           cfg_rd_word;
  logic [31:0]           cfg_enables;
  logic                  cfg_flush;
  logic                  cfg_req_valid;
  logic                  cfg_req_write;
  logic [6:0]            cfg_req_addr;
  logic [63:0]           cfg_req_wdata;
  logic                  cfg_rsp_valid;
  logic [31:0]           cfg_rsp_rdata;
  logic                  cfg_rsp_error;

  // BIST
  logic                  bist_drain;
  logic                  bist_running;
  logic [16:0]           bist_fail_bits;
  logic                  bist_start_request;
  logic [3:0]            unit_idle;
  logic [16:0]           macro_fail;
  logic [7:0]            dtlb_bist_fail;
  logic [3:0]            itlb_bist_fail;
  logic [1:0]            walk_cache_bist_fail;
  logic [1:0]            missq_bist_fail;
  logic                  table_bist_fail;
  logic                  missq_idle;
  logic                  walker_idle;
  logic                  demap_idle;
  logic                  lookups_idle;
  logic                  b128_sel;
  logic                  b128_ce;
  logic                  b128_we;
  logic [6:0]            b128_addr;
  logic                  b128_invert;
  logic                  b128_checker;
  logic                  b256_sel;
  logic                  b256_ce;
  logic                  b256_we;
  logic [5:0]            b256_addr;
  logic                  b256_invert;
  logic                  b256_checker;
  logic                  b32_sel;
  logic                  b32_ce;
  logic                  b32_we;
  logic [4:0]            b32_addr;
  logic                  b32_invert;
  logic                  b32_checker;
  logic                  b64_sel;
  logic                  b64_ce;
  logic                  b64_we;
  logic [5:0]            b64_addr;
  logic                  b64_invert;
  logic                  b64_checker;
  logic                  b_clear;

  assign scan_out   = 16'd0;
  assign unit_idle  = {lookups_idle, missq_idle, walker_idle, demap_idle};
  assign macro_fail = {table_bist_fail, missq_bist_fail, walk_cache_bist_fail, itlb_bist_fail, dtlb_bist_fail};

  // -------------------------------------------------------------------------
  // Reset and BIST
  // -------------------------------------------------------------------------

  mmu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  mmu_bist u_bist (
    .clk           (clk),
    .core_rst      (core_rst),
    .start_pin     (bist_start),
    .start_request (bist_start_request),
    .unit_idle     (unit_idle),
    .unit_reset    (unit_reset),
    .drain         (bist_drain),
    .running       (bist_running),
    .done          (bist_done),
    .fail          (bist_fail_bits),
    .b128_sel      (b128_sel),
    .b128_ce       (b128_ce),
    .b128_we       (b128_we),
    .b128_addr     (b128_addr),
    .b128_invert   (b128_invert),
    .b128_checker  (b128_checker),
    .b256_sel      (b256_sel),
    .b256_ce       (b256_ce),
    .b256_we       (b256_we),
    .b256_addr     (b256_addr),
    .b256_invert   (b256_invert),
    .b256_checker  (b256_checker),
    .b32_sel       (b32_sel),
    .b32_ce        (b32_ce),
    .b32_we        (b32_we),
    .b32_addr      (b32_addr),
    .b32_invert    (b32_invert),
    .b32_checker   (b32_checker),
    .b64_sel       (b64_sel),
    .b64_ce        (b64_ce),
    .b64_we        (b64_we),
    .b64_addr      (b64_addr),
    .b64_invert    (b64_invert),
    .b64_checker   (b64_checker),
    .b_clear       (b_clear),
    .macro_fail    (macro_fail)
  );

  // -------------------------------------------------------------------------
  // Lookups
  // -------------------------------------------------------------------------

  mmu_lookup #(
    .WAYS (2)
  ) u_itlb (
    .clk           (clk),
    .rst           (unit_reset),
    .scan_en       (scan_en),
    .req_valid     (if_req_valid),
    .req_ready     (if_req_ready),
    .req_va        (if_req_va),
    .req_ctx       (if_req_ctx),
    .req_tid       (if_req_tid),
    .rsp_valid     (if_rsp_valid),
    .rsp_status    (if_rsp_status),
    .rsp_tid       (if_rsp_tid),
    .rsp_pa        (if_rsp_pa),
    .rsp_attr      (if_rsp_attr),
    .block         (lookup_block),
    .miss_valid    (if_miss_valid),
    .miss_tid      (if_miss_tid),
    .miss_ctx      (if_miss_ctx),
    .miss_va       (if_miss_va),
    .miss_accept   (if_miss_accept),
    .fill_valid    (itlb_fill_valid),
    .fill_ready    (itlb_fill_ready),
    .fill_ctx      (itlb_fill_ctx),
    .fill_va       (itlb_fill_va),
    .fill_pa       (itlb_fill_pa),
    .fill_attr     (itlb_fill_attr),
    .fill_size     (itlb_fill_size),
    .fill_tag      (itlb_fill_tag),
    .fill_done     (itlb_fill_done),
    .fill_done_tag (itlb_fill_done_tag),
    .sweep_start   (sweep_start),
    .sweep_kind    (sweep_kind),
    .sweep_ctx     (sweep_ctx),
    .sweep_va      (sweep_va),
    .sweep_busy    (itlb_sweep_busy),
    .idle          (itlb_idle),
    .bist_sel      (b128_sel),
    .bist_ce       (b128_ce),
    .bist_we       (b128_we),
    .bist_addr     (b128_addr),
    .bist_invert   (b128_invert),
    .bist_checker  (b128_checker),
    .bist_clear    (b_clear),
    .bist_fail     (itlb_bist_fail)
  );

  mmu_lookup #(
    .WAYS (4)
  ) u_dtlb (
    .clk           (clk),
    .rst           (unit_reset),
    .scan_en       (scan_en),
    .req_valid     (ls_req_valid),
    .req_ready     (ls_req_ready),
    .req_va        (ls_req_va),
    .req_ctx       (ls_req_ctx),
    .req_tid       (ls_req_tid),
    .rsp_valid     (ls_rsp_valid),
    .rsp_status    (ls_rsp_status),
    .rsp_tid       (ls_rsp_tid),
    .rsp_pa        (ls_rsp_pa),
    .rsp_attr      (ls_rsp_attr),
    .block         (lookup_block),
    .miss_valid    (ls_miss_valid),
    .miss_tid      (ls_miss_tid),
    .miss_ctx      (ls_miss_ctx),
    .miss_va       (ls_miss_va),
    .miss_accept   (ls_miss_accept),
    .fill_valid    (dtlb_fill_valid),
    .fill_ready    (dtlb_fill_ready),
    .fill_ctx      (dtlb_fill_ctx),
    .fill_va       (dtlb_fill_va),
    .fill_pa       (dtlb_fill_pa),
    .fill_attr     (dtlb_fill_attr),
    .fill_size     (dtlb_fill_size),
    .fill_tag      (dtlb_fill_tag),
    .fill_done     (dtlb_fill_done),
    .fill_done_tag (dtlb_fill_done_tag),
    .sweep_start   (sweep_start),
    .sweep_kind    (sweep_kind),
    .sweep_ctx     (sweep_ctx),
    .sweep_va      (sweep_va),
    .sweep_busy    (dtlb_sweep_busy),
    .idle          (dtlb_idle),
    .bist_sel      (b128_sel),
    .bist_ce       (b128_ce),
    .bist_we       (b128_we),
    .bist_addr     (b128_addr),
    .bist_invert   (b128_invert),
    .bist_checker  (b128_checker),
    .bist_clear    (b_clear),
    .bist_fail     (dtlb_bist_fail)
  );

  // -------------------------------------------------------------------------
  // Miss queue
  // -------------------------------------------------------------------------

  mmu_missq #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_missq (
    .clk               (clk),
    .rst               (unit_reset),
    .scan_en           (scan_en),
    .if_miss_valid     (if_miss_valid),
    .if_miss_tid       (if_miss_tid),
    .if_miss_ctx       (if_miss_ctx),
    .if_miss_va        (if_miss_va),
    .if_miss_accept    (if_miss_accept),
    .ls_miss_valid     (ls_miss_valid),
    .ls_miss_tid       (ls_miss_tid),
    .ls_miss_ctx       (ls_miss_ctx),
    .ls_miss_va        (ls_miss_va),
    .ls_miss_accept    (ls_miss_accept),
    .merge_ctx         (merge_ctx),
    .merge_va          (merge_va),
    .merge_hit         (merge_hit),
    .merge_slot        (merge_slot),
    .slot_open         (slot_open),
    .join_valid        (join_valid),
    .join_slot         (join_slot),
    .join_port         (join_port),
    .enables           (cfg_enables),
    .start_request     (start_request),
    .start_tid         (start_tid),
    .start_ports       (start_ports),
    .start_grant       (start_grant),
    .start_slot        (start_slot),
    .start_va          (start_va),
    .start_ctx         (start_ctx),
    .end_valid         (end_valid),
    .end_fault         (end_fault),
    .end_fill          (end_fill),
    .itlb_fill_release (itlb_fill_release),
    .dtlb_fill_release (dtlb_fill_release),
    .if_done_valid     (if_done_valid),
    .if_done_tid       (if_done_tid),
    .if_done_fault     (if_done_fault),
    .ls_done_valid     (ls_done_valid),
    .ls_done_tid       (ls_done_tid),
    .ls_done_fault     (ls_done_fault),
    .bist_sel          (b32_sel),
    .bist_ce           (b32_ce),
    .bist_we           (b32_we),
    .bist_addr         (b32_addr),
    .bist_invert       (b32_invert),
    .bist_checker      (b32_checker),
    .bist_clear        (b_clear),
    .bist_fail         (missq_bist_fail),
    .idle              (missq_idle)
  );

  // -------------------------------------------------------------------------
  // Walker and walk cache
  // -------------------------------------------------------------------------

  mmu_walker #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_walker (
    .clk                (clk),
    .rst                (unit_reset),
    .core_rst           (core_rst),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_addr        (l2_req_addr),
    .l2_req_id          (l2_req_id),
    .l2_rsp_valid       (l2_rsp_valid),
    .l2_rsp_ready       (l2_rsp_ready),
    .l2_rsp_id          (l2_rsp_id),
    .l2_rsp_data        (l2_rsp_data),
    .cfg_rd_valid       (cfg_rd_valid),
    .cfg_rd_index       (cfg_rd_index),
    .cfg_rd_ready       (cfg_rd_ready),
    .cfg_rd_word        (cfg_rd_word),
    .cfg_enables        (cfg_enables),
    .cfg_flush          (cfg_flush),
    .start_request      (start_request),
    .start_tid          (start_tid),
    .start_ports        (start_ports),
    .start_grant        (start_grant),
    .start_slot         (start_slot),
    .start_va           (start_va),
    .start_ctx          (start_ctx),
    .merge_ctx          (merge_ctx),
    .merge_va           (merge_va),
    .merge_hit          (merge_hit),
    .merge_slot         (merge_slot),
    .slot_open          (slot_open),
    .join_valid         (join_valid),
    .join_slot          (join_slot),
    .join_port          (join_port),
    .end_valid          (end_valid),
    .end_fault          (end_fault),
    .end_fill           (end_fill),
    .itlb_fill_release  (itlb_fill_release),
    .dtlb_fill_release  (dtlb_fill_release),
    .wc_flush           (wc_flush),
    .wc_probe_index     (wc_probe_index),
    .wc_probe_valid     (wc_probe_valid),
    .wc_probe_tag       (wc_probe_tag),
    .wc_read            (wc_read),
    .wc_read_index      (wc_read_index),
    .wc_read_data       (wc_read_data),
    .wc_write_low       (wc_write_low),
    .wc_write_high      (wc_write_high),
    .wc_write_index     (wc_write_index),
    .wc_write_tag       (wc_write_tag),
    .wc_write_data      (wc_write_data),
    .itlb_fill_valid    (itlb_fill_valid),
    .itlb_fill_ready    (itlb_fill_ready),
    .itlb_fill_ctx      (itlb_fill_ctx),
    .itlb_fill_va       (itlb_fill_va),
    .itlb_fill_pa       (itlb_fill_pa),
    .itlb_fill_attr     (itlb_fill_attr),
    .itlb_fill_size     (itlb_fill_size),
    .itlb_fill_tag      (itlb_fill_tag),
    .itlb_fill_done     (itlb_fill_done),
    .itlb_fill_done_tag (itlb_fill_done_tag),
    .dtlb_fill_valid    (dtlb_fill_valid),
    .dtlb_fill_ready    (dtlb_fill_ready),
    .dtlb_fill_ctx      (dtlb_fill_ctx),
    .dtlb_fill_va       (dtlb_fill_va),
    .dtlb_fill_pa       (dtlb_fill_pa),
    .dtlb_fill_attr     (dtlb_fill_attr),
    .dtlb_fill_size     (dtlb_fill_size),
    .dtlb_fill_tag      (dtlb_fill_tag),
    .dtlb_fill_done     (dtlb_fill_done),
    .dtlb_fill_done_tag (dtlb_fill_done_tag),
    .demap_valid        (cancel_valid),
    .demap_kind         (cancel_kind),
    .demap_ctx          (cancel_ctx),
    .demap_va           (cancel_va),
    .fill_stop          (fill_stop),
    .fills_old          (fills_old),
    .fills_sent         (fills_sent),
    .idle               (walker_idle)
  );

  mmu_walk_cache u_walk_cache (
    .clk          (clk),
    .rst          (unit_reset),
    .scan_en      (scan_en),
    .flush        (wc_flush),
    .probe_index  (wc_probe_index),
    .probe_valid  (wc_probe_valid),
    .probe_tag    (wc_probe_tag),
    .read         (wc_read),
    .read_index   (wc_read_index),
    .read_data    (wc_read_data),
    .write_low    (wc_write_low),
    .write_high   (wc_write_high),
    .write_index  (wc_write_index),
    .write_tag    (wc_write_tag),
    .write_data   (wc_write_data),
    .bist_sel     (b256_sel),
    .bist_ce      (b256_ce),
    .bist_we      (b256_we),
    .bist_addr    (b256_addr),
    .bist_invert  (b256_invert),
    .bist_checker (b256_checker),
    .bist_clear   (b_clear),
    .bist_fail    (walk_cache_bist_fail)
  );

  // -------------------------------------------------------------------------
  // Demap
  // -------------------------------------------------------------------------

  mmu_demap u_demap (
    .clk             (clk),
    .rst             (unit_reset),
    .ls_demap_valid  (ls_demap_valid),
    .ls_demap_ready  (ls_demap_ready),
    .ls_demap_kind   (ls_demap_kind),
    .ls_demap_ctx    (ls_demap_ctx),
    .ls_demap_va     (ls_demap_va),
    .drain           (bist_drain),
    .block           (lookup_block),
    .cancel_valid    (cancel_valid),
    .cancel_kind     (cancel_kind),
    .cancel_ctx      (cancel_ctx),
    .cancel_va       (cancel_va),
    .fills_old       (fills_old),
    .fills_sent      (fills_sent),
    .fill_stop       (fill_stop),
    .sweep_start     (sweep_start),
    .sweep_kind      (sweep_kind),
    .sweep_ctx       (sweep_ctx),
    .sweep_va        (sweep_va),
    .itlb_sweep_busy (itlb_sweep_busy),
    .dtlb_sweep_busy (dtlb_sweep_busy),
    .itlb_idle       (itlb_idle),
    .dtlb_idle       (dtlb_idle),
    .lookups_idle    (lookups_idle),
    .idle            (demap_idle)
  );

  // -------------------------------------------------------------------------
  // AHB-Lite and table configuration
  // -------------------------------------------------------------------------

  mmu_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .clk       (clk),
    .core_rst  (core_rst),
    .req_valid (cfg_req_valid),
    .req_write (cfg_req_write),
    .req_addr  (cfg_req_addr),
    .req_wdata (cfg_req_wdata),
    .rsp_valid (cfg_rsp_valid),
    .rsp_rdata (cfg_rsp_rdata),
    .rsp_error (cfg_rsp_error)
  );

  mmu_table_cfg u_table_cfg (
    .clk                (clk),
    .rst                (unit_reset),
    .scan_en            (scan_en),
    .rd_valid           (cfg_rd_valid),
    .rd_index           (cfg_rd_index),
    .rd_ready           (cfg_rd_ready),
    .rd_word            (cfg_rd_word),
    .enables            (cfg_enables),
    .flush              (cfg_flush),
    .req_valid          (cfg_req_valid),
    .req_write          (cfg_req_write),
    .req_addr           (cfg_req_addr),
    .req_wdata          (cfg_req_wdata),
    .rsp_valid          (cfg_rsp_valid),
    .rsp_rdata          (cfg_rsp_rdata),
    .rsp_error          (cfg_rsp_error),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail_bits     (bist_fail_bits),
    .bist_start_request (bist_start_request),
    .bist_sel           (b64_sel),
    .bist_ce            (b64_ce),
    .bist_we            (b64_we),
    .bist_addr          (b64_addr),
    .bist_invert        (b64_invert),
    .bist_checker       (b64_checker),
    .bist_clear         (b_clear),
    .bist_fail          (table_bist_fail)
  );

endmodule
