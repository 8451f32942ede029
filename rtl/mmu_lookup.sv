// ---------------------------------------------------------------------------
// mmu_lookup.sv  TLB lookup pipeline with fill and demap sweep
// ---------------------------------------------------------------------------

module mmu_lookup #(
  parameter int WAYS = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Lookup port
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [47:0]         req_va,
  input  logic [15:0]         req_ctx,
  input  logic [2:0]          req_tid,
  output logic                rsp_valid,
  output logic [1:0]          rsp_status,
  output logic [2:0]          rsp_tid,
  output logic [39:0]         rsp_pa,
  output logic [7:0]          rsp_attr,
  input  logic                block,

  // Miss record
  output logic                miss_valid,
  output logic [2:0]          miss_tid,
  output logic [15:0]         miss_ctx,
  output logic [47:13]        miss_va,
  input  logic                miss_accept,

  // Fill
  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [15:0]         fill_ctx,
  input  logic [47:13]        fill_va,
  input  logic [39:13]        fill_pa,
  input  logic [7:0]          fill_attr,
  input  logic [1:0]          fill_size,
  input  logic [2:0]          fill_tag,
  output logic                fill_done,
  output logic [2:0]          fill_done_tag,

  // Demap sweep
  input  logic                sweep_start,
  input  logic                sweep_kind,
  input  logic [15:0]         sweep_ctx,
  input  logic [47:13]        sweep_va,
  output logic                sweep_busy,
  output logic                idle,

  // BIST
  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [6:0]          bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic [2*WAYS-1:0]   bist_fail
);

  localparam int SETS         = 128;
  localparam int POINTER_BITS = $clog2(WAYS);

  localparam logic [1:0] STATUS_HIT   = 2'd0;
  localparam logic [1:0] STATUS_MISS  = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  // Tag word
  //   Bits    Field
  //   27:0    VA[47:20]
  //   43:28   context
  //   45:44   original page size (0 8 KB, 1 64 KB, 2 4 MB, 3 256 MB)
  //   63:46   zero
  //
  // Data word
  //   Bits    Field
  //   26:0    PA[39:13] of the 8 KB piece
  //   34:27   attributes
  //   63:35   zero

  // Port stage
  logic                          lookup_accept;
  logic                          lookup_read;
  logic                          lookup_retry;
  logic                          slot_taken;
  logic                          port_read;
  logic                          port_retry;
  logic [2:0]                    port_tid;
  logic [15:0]                   port_ctx;
  logic [47:20]                  port_va_tag;
  logic [12:0]                   port_offset;

  // Macro access
  logic [6:0]                    access_set;
  logic [6:0]                    access_set_next;
  logic [WAYS-1:0]               tag_enable;
  logic [WAYS-1:0]               tag_enable_next;
  logic [WAYS-1:0]               data_enable;
  logic [WAYS-1:0]               data_enable_next;
  logic                          write_enable;
  logic [63:0]                   fill_tag_word;
  logic [63:0]                   fill_data_word;

  // Bits above the tag and data fields are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [WAYS-1:0][63:0]         tag_word;
  logic [WAYS-1:0][63:0]         data_word;
  // verilator lint_on UNUSEDSIGNAL

  // Compare stage
  logic                          compare_lookup;
  logic                          compare_retry;
  logic                          compare_sweep;
  logic [43:0]                   compare_key;
  logic [43:0]                   compare_key_next;
  logic [6:0]                    compare_set;
  logic [12:0]                   compare_offset;
  logic [2:0]                    compare_tid;
  logic [WAYS-1:0]               valid_sample;
  logic [POINTER_BITS-1:0]       pointer_sample;
  logic [WAYS-1:0]               tag_equal;
  logic [WAYS-1:0]               valid_equal;
  logic [WAYS-1:0]               sweep_match;
  logic                          set_high_equal;
  logic                          set_low_equal;

  // Way state
  logic [SETS-1:0][WAYS-1:0]         way_valid;
  logic [SETS-1:0][POINTER_BITS-1:0] replace_pointer;
  logic                          any_duplicate;
  logic                          any_invalid;
  logic [WAYS-1:0]               lowest_invalid;
  logic [WAYS-1:0]               pointer_way;
  logic [WAYS-1:0]               victim_way;
  logic [WAYS-1:0]               fill_way;
  logic [WAYS-1:0]               fill_write_way;
  logic [WAYS-1:0]               sweep_clear_way;
  logic                          pointer_advance;
  logic [WAYS-1:0]               valid_update;
  logic [POINTER_BITS-1:0]       pointer_update;
  logic                          update_enable;
  logic                          update_sweep;
  logic [WAYS-1:0]               update_valid;
  logic [POINTER_BITS-1:0]       update_pointer;

  // Hit stage
  logic [WAYS-1:0]               hit_way_next;
  logic                          any_hit;
  logic                          result_hit;
  logic                          result_miss;
  logic                          result_retry;
  logic [WAYS-1:0]               hit_way;
  logic [WAYS-1:0][34:0]         hit_data;
  logic [34:0]                   selected_data;
  logic [43:0]                   result_key;
  logic [6:0]                    result_set;
  logic [12:0]                   result_offset;
  logic [2:0]                    result_tid;
  logic                          result_valid;
  logic [1:0]                    status_next;

  // Fill sequence
  logic                          fill_accept;
  logic                          fill_read;
  logic                          fill_compare;
  logic [15:0]                   held_ctx;
  logic [47:13]                  held_va;
  logic [39:13]                  held_pa;
  logic [7:0]                    held_attr;
  logic [1:0]                    held_size;
  logic [2:0]                    held_tag;

  // Demap sweep
  logic                          sweep_pending;
  logic                          sweep_issue;
  logic                          sweep_read;
  logic [6:0]                    sweep_set;
  logic                          sweep_last_read;
  logic                          sweep_last_clear;
  logic                          sweep_busy_next;
  logic                          demap_kind;
  logic [15:0]                   demap_ctx;
  logic [47:13]                  demap_va;

  // -------------------------------------------------------------------------
  // Macro access schedule
  // -------------------------------------------------------------------------

  // Fill and sweep accesses take the slot, and a lookup in it retries
  assign fill_accept   = fill_valid & fill_ready;
  assign sweep_issue   = (sweep_pending | sweep_start) & ~fill_accept & ~fill_read & ~fill_compare;
  assign slot_taken    = fill_accept | fill_compare | sweep_issue;
  assign lookup_accept = req_valid & req_ready;
  assign lookup_read   = lookup_accept & ~slot_taken;
  assign lookup_retry  = lookup_accept & slot_taken;

  // The set register drives the wrapper address pins with no logic between
  always_comb begin
    access_set_next = req_va[19:13];
    if (fill_accept) begin
      access_set_next = fill_va[19:13];
    end
    else if (fill_compare) begin
      access_set_next = held_va[19:13];
    end
    else if (sweep_issue) begin
      access_set_next = sweep_set;
    end
  end

  assign tag_enable_next  = {WAYS{lookup_read | fill_accept | sweep_issue}} | fill_write_way;
  assign data_enable_next = {WAYS{lookup_read}} | fill_write_way;

  assign fill_tag_word  = {18'd0, held_size, held_ctx, held_va[47:20]};
  assign fill_data_word = {29'd0, held_attr, held_pa};

  // -------------------------------------------------------------------------
  // Port and access registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready    <= 1'b0;
      port_read    <= 1'b0;
      port_retry   <= 1'b0;
      tag_enable   <= '0;
      data_enable  <= '0;
      write_enable <= 1'b0;
    end
    else begin
      req_ready    <= ~block;
      port_read    <= lookup_read;
      port_retry   <= lookup_retry;
      tag_enable   <= tag_enable_next;
      data_enable  <= data_enable_next;
      write_enable <= fill_compare;
    end
  end

  always_ff @(posedge clk) begin
    port_tid    <= req_tid;
    port_ctx    <= req_ctx;
    port_va_tag <= req_va[47:20];
    port_offset <= req_va[12:0];
    access_set  <= access_set_next;
  end

  // -------------------------------------------------------------------------
  // TLB ways
  // -------------------------------------------------------------------------

  // Set compares of a page demap, from flops
  assign set_high_equal = compare_set[6:3] == demap_va[19:16];
  assign set_low_equal  = compare_set[2:0] == demap_va[15:13];

  for (genvar i = 0; i < WAYS; i++) begin : g_way
    logic [43:0] bit_equal;
    logic        ctx_equal;
    logic        high_equal;
    logic        middle_equal;
    logic        low_equal;
    logic        match_256m;
    logic        match_4m;
    logic        match_64k;
    logic        match_8k;
    logic        page_match;
    logic [34:0] way_data;

    mmu_sram_128x64 u_tag (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .ce           (tag_enable[i]),
      .we           (write_enable),
      .addr         (access_set),
      .wdata        (fill_tag_word),
      .rdata        (tag_word[i]),
      .bist_sel     (bist_sel),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_invert  (bist_invert),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );

    mmu_sram_128x64 u_data (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .ce           (data_enable[i]),
      .we           (write_enable),
      .addr         (access_set),
      .wdata        (fill_data_word),
      .rdata        (data_word[i]),
      .bist_sel     (bist_sel),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_invert  (bist_invert),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[WAYS+i])
    );

    // Field compares, shared by lookup, fill and sweep
    assign bit_equal    = ~(tag_word[i][43:0] ^ compare_key);
    assign ctx_equal    = &bit_equal[43:28];
    assign high_equal   = &bit_equal[27:8];
    assign middle_equal = &bit_equal[7:2];
    assign low_equal    = &bit_equal[1:0];
    assign tag_equal[i] = ctx_equal & high_equal & middle_equal & low_equal;

    // Page demap match above the entry's page size
    assign match_256m = high_equal;
    assign match_4m   = match_256m & middle_equal;
    assign match_64k  = match_4m & low_equal & set_high_equal;
    assign match_8k   = match_64k & set_low_equal;

    always_comb begin
      case (tag_word[i][45:44])
        2'd0:    page_match = match_8k;
        2'd1:    page_match = match_64k;
        2'd2:    page_match = match_4m;
        default: page_match = match_256m;
      endcase
    end

    assign sweep_match[i] = ctx_equal & (demap_kind | page_match);

    // Data word held for the way select after the hit flop
    always_ff @(posedge clk) begin
      way_data <= data_word[i][34:0];
    end

    assign hit_data[i] = {35{hit_way[i]}} & way_data;
  end

  // -------------------------------------------------------------------------
  // Compare stage
  // -------------------------------------------------------------------------

  // Compare key
  always_comb begin
    compare_key_next = {port_ctx, port_va_tag};
    if (fill_read) begin
      compare_key_next = {held_ctx, held_va[47:20]};
    end
    else if (sweep_read) begin
      compare_key_next = {demap_ctx, demap_va[47:20]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_lookup <= 1'b0;
      compare_retry  <= 1'b0;
      compare_sweep  <= 1'b0;
    end
    else begin
      compare_lookup <= port_read;
      compare_retry  <= port_retry;
      compare_sweep  <= sweep_read;
    end
  end

  // Valid bits and pointer are sampled at the edge that reads the macros.
  // Sampled a cycle later, a fill of an invalid way that lands in between
  // would pair the new valid bit with the old tag.
  always_ff @(posedge clk) begin
    compare_key    <= compare_key_next;
    compare_set    <= access_set;
    compare_offset <= port_offset;
    compare_tid    <= port_tid;
    valid_sample   <= way_valid[access_set];
    pointer_sample <= replace_pointer[access_set];
  end

  assign valid_equal = valid_sample & tag_equal;

  // Fill way: duplicate, else lowest invalid, else pointer
  assign any_duplicate   = |valid_equal;
  assign any_invalid     = ~&valid_sample;
  assign lowest_invalid  = ~valid_sample & (valid_sample + WAYS'(1));
  assign pointer_way     = WAYS'(1) << pointer_sample;
  assign victim_way      = any_invalid ? lowest_invalid : pointer_way;
  assign fill_way        = any_duplicate ? valid_equal : victim_way;
  assign fill_write_way  = {WAYS{fill_compare}} & fill_way;
  assign pointer_advance = fill_compare & ~any_duplicate & ~any_invalid;

  // Way state update, registered before it fans out to every set
  assign sweep_clear_way = {WAYS{compare_sweep}} & sweep_match;
  assign valid_update    = (valid_sample & ~sweep_clear_way) | fill_write_way;
  assign pointer_update  = pointer_sample + POINTER_BITS'(pointer_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_enable <= 1'b0;
      update_sweep  <= 1'b0;
    end
    else begin
      update_enable <= fill_compare | compare_sweep;
      update_sweep  <= compare_sweep;
    end
  end

  always_ff @(posedge clk) begin
    update_valid   <= valid_update;
    update_pointer <= pointer_update;
  end

  // A fill's valid bit lands at the edge of its tag write. A sweep clears a
  // set three edges after reading it, so no lookup may read during a sweep.
  always_ff @(posedge clk) begin
    if (rst) begin
      way_valid       <= '0;
      replace_pointer <= '0;
    end
    else if (update_enable) begin
      way_valid[result_set]       <= update_valid;
      replace_pointer[result_set] <= update_pointer;
    end
  end

  // -------------------------------------------------------------------------
  // Hit stage
  // -------------------------------------------------------------------------

  assign hit_way_next = {WAYS{compare_lookup}} & valid_equal;
  assign any_hit      = |hit_way_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_hit   <= 1'b0;
      result_miss  <= 1'b0;
      result_retry <= 1'b0;
    end
    else begin
      result_hit   <= any_hit;
      result_miss  <= compare_lookup & ~any_hit;
      result_retry <= compare_retry;
    end
  end

  always_ff @(posedge clk) begin
    hit_way       <= hit_way_next;
    result_key    <= compare_key;
    result_set    <= compare_set;
    result_offset <= compare_offset;
    result_tid    <= compare_tid;
  end

  // Miss record
  assign miss_valid = result_miss;
  assign miss_tid   = result_tid;
  assign miss_ctx   = result_key[43:28];
  assign miss_va    = {result_key[27:0], result_set};

  // -------------------------------------------------------------------------
  // Response register
  // -------------------------------------------------------------------------

  always_comb begin
    selected_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_data = selected_data | hit_data[w];
    end
  end

  assign result_valid = result_hit | result_miss | result_retry;

  always_comb begin
    status_next = STATUS_HIT;
    if (result_retry || (result_miss && !miss_accept)) begin
      status_next = STATUS_RETRY;
    end
    else if (result_miss) begin
      status_next = STATUS_MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid  <= 1'b0;
      rsp_status <= STATUS_HIT;
      rsp_tid    <= '0;
      rsp_pa     <= '0;
      rsp_attr   <= '0;
    end
    else begin
      rsp_valid  <= result_valid;
      rsp_status <= status_next;
      rsp_tid    <= result_valid ? result_tid : 3'd0;
      rsp_pa     <= {selected_data[26:0], result_hit ? result_offset : 13'd0};
      rsp_attr   <= selected_data[34:27];
    end
  end

  // -------------------------------------------------------------------------
  // Fill sequence
  // -------------------------------------------------------------------------

  // Read the set, choose the way in the compare cycle, write in the next slot
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready   <= 1'b0;
      fill_read    <= 1'b0;
      fill_compare <= 1'b0;
      fill_done    <= 1'b0;
    end
    else begin
      fill_ready   <= ~fill_accept & ~fill_read & ~fill_compare & ~sweep_busy_next;
      fill_read    <= fill_accept;
      fill_compare <= fill_read;
      fill_done    <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      held_ctx  <= fill_ctx;
      held_va   <= fill_va;
      held_pa   <= fill_pa;
      held_attr <= fill_attr;
      held_size <= fill_size;
      held_tag  <= fill_tag;
    end
    fill_done_tag <= held_tag;
  end

  // -------------------------------------------------------------------------
  // Demap sweep
  // -------------------------------------------------------------------------

  // A sweep waits for a fill in progress to write, then reads one set a cycle
  assign sweep_last_read  = sweep_issue & (&sweep_set);
  assign sweep_last_clear = update_sweep & (&result_set);
  assign sweep_busy_next  = sweep_start | (sweep_busy & ~sweep_last_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy    <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_read    <= 1'b0;
      sweep_set     <= '0;
    end
    else begin
      sweep_busy    <= sweep_busy_next;
      sweep_pending <= (sweep_pending | sweep_start) & ~sweep_last_read;
      sweep_read    <= sweep_issue;
      if (sweep_issue) begin
        sweep_set <= sweep_set + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      demap_kind <= sweep_kind;
      demap_ctx  <= sweep_ctx;
      demap_va   <= sweep_va;
    end
  end

  // -------------------------------------------------------------------------
  // Idle and checks
  // -------------------------------------------------------------------------

  assign idle = ~(port_read | port_retry | compare_lookup | compare_retry |
                  result_hit | result_miss | result_retry | rsp_valid |
                  fill_read | fill_compare | write_enable | fill_done | sweep_busy);

  // A lookup read in the two slots after the last sweep read would sample a
  // valid bit that is still to be cleared, so the port is closed for the sweep.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sweep_busy && req_ready));
      assert (!(sweep_start && sweep_busy));
    end
  end

endmodule
