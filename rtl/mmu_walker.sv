// ---------------------------------------------------------------------------
// mmu_walker.sv  Hashed page table walk slots
// ---------------------------------------------------------------------------

module mmu_walker #(
  parameter int WALK_SLOTS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_rst,

  // L2 port
  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [39:0]           l2_req_addr,
  output logic [2:0]            l2_req_id,
  input  logic                  l2_rsp_valid,
  output logic                  l2_rsp_ready,
  input  logic [2:0]            l2_rsp_id,
  input  logic [127:0]          l2_rsp_data,

  // Table configuration
  output logic                  cfg_rd_valid,
  output logic [4:0]            cfg_rd_index,
  input  logic                  cfg_rd_ready,
  // Reserved fields of the table word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           cfg_rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           cfg_enables,
  input  logic                  cfg_flush,

  // Walk start
  input  logic                  start_request,
  input  logic [2:0]            start_tid,
  input  logic [1:0]            start_ports,
  output logic                  start_grant,
  output logic [2:0]            start_slot,
  input  logic [47:13]          start_va,
  input  logic [15:0]           start_ctx,

  // Merge with walks in flight
  input  logic [15:0]           merge_ctx,
  input  logic [47:13]          merge_va,
  output logic                  merge_hit,
  output logic [2:0]            merge_slot,
  output logic [WALK_SLOTS-1:0] slot_open,
  input  logic                  join_valid,
  input  logic [2:0]            join_slot,
  input  logic                  join_port,

  // Walk end and fill completion, one bit per slot
  output logic [WALK_SLOTS-1:0] end_valid,
  output logic [WALK_SLOTS-1:0] end_fault,
  output logic [WALK_SLOTS-1:0] end_fill,
  output logic [WALK_SLOTS-1:0] itlb_fill_release,
  output logic [WALK_SLOTS-1:0] dtlb_fill_release,

  // Walk cache
  output logic                  wc_flush,
  output logic [5:0]            wc_probe_index,
  input  logic                  wc_probe_valid,
  input  logic [39:12]          wc_probe_tag,
  output logic                  wc_read,
  output logic [5:0]            wc_read_index,
  input  logic [511:0]          wc_read_data,
  output logic                  wc_write_low,
  output logic                  wc_write_high,
  output logic [5:0]            wc_write_index,
  output logic [39:12]          wc_write_tag,
  output logic [255:0]          wc_write_data,

  // ITLB fill
  output logic                  itlb_fill_valid,
  input  logic                  itlb_fill_ready,
  output logic [15:0]           itlb_fill_ctx,
  output logic [47:13]          itlb_fill_va,
  output logic [39:13]          itlb_fill_pa,
  output logic [7:0]            itlb_fill_attr,
  output logic [1:0]            itlb_fill_size,
  output logic [2:0]            itlb_fill_tag,
  input  logic                  itlb_fill_done,
  input  logic [2:0]            itlb_fill_done_tag,

  // DTLB fill
  output logic                  dtlb_fill_valid,
  input  logic                  dtlb_fill_ready,
  output logic [15:0]           dtlb_fill_ctx,
  output logic [47:13]          dtlb_fill_va,
  output logic [39:13]          dtlb_fill_pa,
  output logic [7:0]            dtlb_fill_attr,
  output logic [1:0]            dtlb_fill_size,
  output logic [2:0]            dtlb_fill_tag,
  input  logic                  dtlb_fill_done,
  input  logic [2:0]            dtlb_fill_done_tag,

  // Demap
  input  logic                  demap_valid,
  input  logic                  demap_kind,
  input  logic [15:0]           demap_ctx,
  input  logic [47:28]          demap_va,
  input  logic                  fill_stop,
  output logic                  fills_old,
  output logic                  fills_sent,

  output logic                  idle
);

  // Slot life of a first-probe walk served by the L2
  //   Cycle  Step
  //   0      miss selected, slot granted, miss store and table word read
  //   1      VA folded into the bucket index
  //   2      table base plus index
  //   3      walk cache tag compare, L2 request register loaded
  //   4      request on the port, accepted at the end of the cycle
  //   29     last beat in the port register 24 cycles later, bucket compare
  //   30     walk ended, slot free for the next grant
  // Six slots therefore finish one walk every five cycles. A walk cache hit
  // reads the bucket in cycle 3, compares it in cycle 4 and ends.

  localparam logic [2:0] SLOT_FREE    = 3'd0;
  localparam logic [2:0] SLOT_PROBE   = 3'd1;  // in the hash pipeline
  localparam logic [2:0] SLOT_REPROBE = 3'd2;  // next page size, waits for the pipeline
  localparam logic [2:0] SLOT_CACHE   = 3'd3;  // walk cache read
  localparam logic [2:0] SLOT_QUEUED  = 3'd4;  // waits for the L2 request register
  localparam logic [2:0] SLOT_READ    = 3'd5;  // L2 request issued, beats arriving
  localparam logic [2:0] SLOT_RESULT  = 3'd6;  // result held until its fill entry is free

  // -------------------------------------------------------------------------
  // Page table entry fields
  // -------------------------------------------------------------------------

  // Reserved entry fields and VA bits above the PA take no part
  /* verilator lint_off UNUSEDSIGNAL */

  // VA[47:13] bits that take part in the compare for a page size
  function automatic logic [34:0] page_care(input logic [1:0] size);
    case (size)
      2'd0:    page_care = {35{1'b1}};
      2'd1:    page_care = {{32{1'b1}}, 3'd0};
      2'd2:    page_care = {{26{1'b1}}, 9'd0};
      default: page_care = {{20{1'b1}}, 15'd0};
    endcase
  endfunction

  function automatic logic entry_match(
    input logic [127:0] entry,
    input logic [34:0]  va,
    input logic [15:0]  ctx,
    input logic [1:0]   size
  );
    entry_match = entry[26] && entry[28:27] == size && entry[15:0] == ctx && ((entry[63:29] ^ va) & page_care(size)) == 35'd0;
  endfunction

  // PA of the 8 KB piece that holds the VA
  function automatic logic [26:0] piece_pa(
    input logic [127:0] entry,
    input logic [34:0]  va,
    input logic [1:0]   size
  );
    logic [34:0] care;
    care     = page_care(size);
    piece_pa = (entry[90:64] & care[26:0]) | (va[26:0] & ~care[26:0]);
  endfunction

  // Bucket index of a page number, VA[47:S] zero-extended
  function automatic logic [15:0] bucket_index(
    input logic [34:0] va,
    input logic [15:0] ctx,
    input logic [1:0]  size,
    input logic [4:0]  log2_buckets
  );
    logic [47:0] page;
    logic [15:0] mask;
    case (size)
      2'd0:    page = {13'd0, va};
      2'd1:    page = {16'd0, va[34:3]};
      2'd2:    page = {22'd0, va[34:9]};
      default: page = {28'd0, va[34:15]};
    endcase
    mask         = ~(16'hffff << log2_buckets);
    bucket_index = (page[15:0] ^ page[31:16] ^ page[47:32] ^ ctx) & mask;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] size_first(input logic [3:0] enabled);
    size_first = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (enabled[k]) begin
        size_first = 2'(k);
      end
    end
  endfunction

  // Next enabled size above the given one, bit 2 set when there is one
  function automatic logic [2:0] size_after(input logic [3:0] enabled, input logic [1:0] size);
    size_after = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (enabled[k] && 2'(k) > size) begin
        size_after = {1'b1, 2'(k)};
      end
    end
  endfunction

  function automatic logic [2:0] slot_number(input logic [WALK_SLOTS-1:0] pick);
    slot_number = 3'd0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (pick[s]) begin
        slot_number = slot_number | 3'(s);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  // Slots
  logic [2:0]                   slot_state [WALK_SLOTS];
  logic [2:0]                   slot_tid [WALK_SLOTS];
  logic [1:0]                   slot_size [WALK_SLOTS];
  logic [34:0]                  slot_va [WALK_SLOTS];
  logic [15:0]                  slot_ctx [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        slot_known;
  logic [1:0]                   slot_ports [WALK_SLOTS];
  logic [39:6]                  slot_bucket [WALK_SLOTS];
  logic [1:0]                   slot_beat [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        slot_found;
  logic [26:0]                  slot_pa [WALK_SLOTS];
  logic [7:0]                   slot_attr [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        slot_cancel;
  logic [WALK_SLOTS-1:0]        slot_stale;
  logic [WALK_SLOTS-1:0]        slot_owner;
  logic [127:0]                 slot_even_beat [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        busy;
  logic [WALK_SLOTS-1:0]        closing;
  logic [WALK_SLOTS-1:0]        cancel_now;
  logic [WALK_SLOTS-1:0]        cancelled;
  logic                         flush;

  // Probe pipeline, one-hot slot per stage
  logic [WALK_SLOTS-1:0]        reprobe_waiting;
  logic [WALK_SLOTS-1:0]        reprobe_pick;
  logic [WALK_SLOTS-1:0]        free_pick;
  logic [WALK_SLOTS-1:0]        grant_pick;
  logic                         reprobe_fire;
  logic [2:0]                   reprobe_tid;
  logic [1:0]                   reprobe_size;
  logic [1:0]                   start_size;
  logic [WALK_SLOTS-1:0]        p1_pick;
  logic                         p1_new;
  logic [34:0]                  p1_va;
  logic [15:0]                  p1_ctx;
  logic [2:0]                   p1_tid;
  logic [1:0]                   p1_size;
  logic                         p1_miss;
  logic [2:0]                   p1_next;
  logic                         p1_cancel;
  logic [WALK_SLOTS-1:0]        p2_pick;
  logic [15:0]                  p2_index;
  logic [39:6]                  p2_base;
  logic [39:6]                  p2_bucket;
  logic [WALK_SLOTS-1:0]        p3_pick;
  logic [39:6]                  p3_bucket;
  logic                         p3_cache;
  logic [WALK_SLOTS-1:0]        p3_to_l2;
  logic [34:0]                  p3_va;
  logic [15:0]                  p3_ctx;
  logic [1:0]                   p3_size;
  logic [34:0]                  cache_slot_va;
  logic [15:0]                  cache_slot_ctx;
  logic [1:0]                   cache_slot_size;

  // Walk cache compare
  logic [WALK_SLOTS-1:0]        cache_pick;
  logic [34:0]                  cache_va;
  logic [15:0]                  cache_ctx;
  logic [1:0]                   cache_size;
  logic [3:0]                   cache_entry_hit;
  logic                         cache_hit;
  logic [26:0]                  cache_pa;
  logic [7:0]                   cache_attr;

  // L2 request
  logic                         l2_free;
  logic [WALK_SLOTS-1:0]        l2_queued;
  logic                         l2_queued_valid;
  logic [2:0]                   l2_queued_index;
  logic [39:6]                  l2_queued_bucket;
  logic                         l2_direct;
  logic                         l2_load_valid;
  logic [2:0]                   l2_load_index;
  logic [39:6]                  l2_load_bucket;
  logic [WALK_SLOTS-1:0]        l2_load_pick;

  // L2 beats
  logic                         l2_taken;
  logic [2:0]                   l2_taken_id;
  logic [WALK_SLOTS-1:0]        slot_live;
  logic                         beat_valid;
  logic [2:0]                   beat_id;
  logic [127:0]                 beat_data;
  logic [WALK_SLOTS-1:0]        beat_pick;
  logic                         beat_any;
  logic [1:0]                   beat_count;
  logic [34:0]                  beat_va;
  logic [15:0]                  beat_ctx;
  logic [2:0]                   beat_tid;
  logic [1:0]                   beat_size;
  logic [39:6]                  beat_bucket;
  logic [127:0]                 beat_even;
  logic                         beat_found;
  logic [26:0]                  beat_found_pa;
  logic [7:0]                   beat_found_attr;
  logic                         beat_stale;
  logic                         beat_owner;
  logic                         beat_cancel;
  logic                         beat_match;
  logic [26:0]                  beat_pa;
  logic                         beat_last;
  logic                         beat_hit;
  logic [2:0]                   beat_next;
  logic                         beat_reprobe;
  logic                         beat_result;

  // Results
  logic [WALK_SLOTS-1:0]        result_valid;
  logic [WALK_SLOTS-1:0]        result_hit;
  logic [26:0]                  result_pa [WALK_SLOTS];
  logic [7:0]                   result_attr [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        result_take;
  logic [WALK_SLOTS-1:0]        result_fill;
  logic [WALK_SLOTS-1:0]        end_now;

  // Fill buffer, one entry per slot, and one send register per TLB
  logic [1:0]                   fill_pending [WALK_SLOTS];
  logic [1:0]                   fill_sent [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        fill_old;
  logic [15:0]                  fill_ctx [WALK_SLOTS];
  logic [34:0]                  fill_va [WALK_SLOTS];
  logic [26:0]                  fill_pa [WALK_SLOTS];
  logic [7:0]                   fill_attr [WALK_SLOTS];
  logic [1:0]                   fill_size [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]        fill_out;
  logic [WALK_SLOTS-1:0]        fill_busy;
  logic [WALK_SLOTS-1:0]        fill_load;
  logic [WALK_SLOTS-1:0]        fill_drop;
  logic [1:0]                   send_valid;
  logic [1:0]                   send_ready;
  logic [1:0]                   send_free;
  logic [WALK_SLOTS-1:0]        send_request [2];
  logic [1:0]                   send_grant_valid;
  logic [1:0][2:0]              send_grant_index;
  logic [WALK_SLOTS-1:0]        send_pick [2];
  logic [1:0][15:0]             pick_ctx;
  logic [1:0][34:0]             pick_va;
  logic [1:0][26:0]             pick_pa;
  logic [1:0][7:0]              pick_attr;
  logic [1:0][1:0]              pick_size;
  logic [1:0][15:0]             send_ctx;
  logic [1:0][34:0]             send_va;
  logic [1:0][26:0]             send_pa;
  logic [1:0][7:0]              send_attr;
  logic [1:0][1:0]              send_size;
  logic [1:0][2:0]              send_tag;
  logic [1:0]                   done_valid;
  logic [1:0][2:0]              done_tag;
  logic [WALK_SLOTS-1:0]        done_pick [2];

  // Merge compare
  logic [WALK_SLOTS-1:0]        merge_match;

  // -------------------------------------------------------------------------
  // Slot status
  // -------------------------------------------------------------------------

  // A slot closes one cycle before its walk can end, so a miss never joins
  // a walk in the cycle in which the walk writes its result.
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      busy[s]      = slot_state[s] != SLOT_FREE;
      closing[s]   = slot_state[s] == SLOT_CACHE || slot_state[s] == SLOT_RESULT || (slot_state[s] == SLOT_READ && slot_beat[s] == 2'd3);
      slot_open[s] = busy[s] && !closing[s] && !slot_cancel[s];
    end
  end

  // Walks of the demapped context, and for a page demap of its 256 MB
  // region, lose their fill. A slot whose VA is not loaded yet was granted
  // in the demap cycle and reads its bucket after the flush.
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      cancel_now[s] = demap_valid && busy[s] && slot_known[s] && slot_ctx[s] == demap_ctx && (demap_kind || slot_va[s][34:15] == demap_va);
      cancelled[s]  = slot_cancel[s] || cancel_now[s];
    end
  end

  assign flush    = demap_valid || cfg_flush;
  assign wc_flush = flush;

  // -------------------------------------------------------------------------
  // Merge compare
  // -------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      merge_match[s] = slot_open[s] && slot_known[s] && slot_ctx[s] == merge_ctx && slot_va[s] == merge_va;
    end
  end

  assign merge_hit  = |merge_match;
  assign merge_slot = slot_number(merge_match & (~merge_match + WALK_SLOTS'(1)));

  // -------------------------------------------------------------------------
  // Cycle 0: slot grant and table word read
  // -------------------------------------------------------------------------

  // A walk that goes on to its next page size has priority over a new walk
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      reprobe_waiting[s] = slot_state[s] == SLOT_REPROBE;
    end
  end

  assign reprobe_pick = reprobe_waiting & (~reprobe_waiting + WALK_SLOTS'(1));
  assign free_pick    = ~busy & (busy + WALK_SLOTS'(1));

  always_comb begin
    reprobe_tid  = '0;
    reprobe_size = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      reprobe_tid  = reprobe_tid | ({3{reprobe_pick[s]}} & slot_tid[s]);
      reprobe_size = reprobe_size | ({2{reprobe_pick[s]}} & slot_size[s]);
    end
  end

  assign start_size   = size_first(cfg_enables[{start_tid, 2'b00} +: 4]);
  assign cfg_rd_valid = (|reprobe_waiting) || (start_request && (|free_pick));
  assign cfg_rd_index = (|reprobe_waiting) ? {reprobe_tid, reprobe_size} : {start_tid, start_size};
  assign reprobe_fire = (|reprobe_waiting) && cfg_rd_ready;
  assign start_grant  = start_request && (|free_pick) && !(|reprobe_waiting) && cfg_rd_ready;
  assign start_slot   = slot_number(free_pick);
  assign grant_pick   = {WALK_SLOTS{start_grant}} & free_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_pick <= '0;
      p1_new  <= 1'b0;
    end
    else begin
      p1_pick <= grant_pick | ({WALK_SLOTS{reprobe_fire}} & reprobe_pick);
      p1_new  <= start_grant;
    end
  end

  // -------------------------------------------------------------------------
  // Cycle 1: bucket index
  // -------------------------------------------------------------------------

  always_comb begin
    p1_va     = '0;
    p1_ctx    = '0;
    p1_tid    = '0;
    p1_size   = '0;
    p1_cancel = 1'b0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      p1_va     = p1_va | ({35{p1_pick[s]}} & slot_va[s]);
      p1_ctx    = p1_ctx | ({16{p1_pick[s]}} & slot_ctx[s]);
      p1_tid    = p1_tid | ({3{p1_pick[s]}} & slot_tid[s]);
      p1_size   = p1_size | ({2{p1_pick[s]}} & slot_size[s]);
      p1_cancel = p1_cancel | (p1_pick[s] && cancelled[s]);
    end
    if (p1_new) begin
      p1_va  = start_va;
      p1_ctx = start_ctx;
    end
  end

  // A table disabled since the slot chose its size counts as a probe miss
  assign p1_miss = (|p1_pick) && !cfg_rd_word[63];
  assign p1_next = size_after(cfg_enables[{p1_tid, 2'b00} +: 4], p1_size);

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_pick <= '0;
    end
    else begin
      p2_pick <= cfg_rd_word[63] ? p1_pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    p2_index <= bucket_index(p1_va, p1_ctx, p1_size, cfg_rd_word[44:40]);
    p2_base  <= cfg_rd_word[39:6];
  end

  // -------------------------------------------------------------------------
  // Cycle 2: bucket address
  // -------------------------------------------------------------------------

  assign p2_bucket      = p2_base + {18'd0, p2_index};
  assign wc_probe_index = p2_bucket[11:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_pick <= '0;
    end
    else begin
      p3_pick <= p2_pick;
    end
  end

  always_ff @(posedge clk) begin
    p3_bucket <= p2_bucket;
  end

  // -------------------------------------------------------------------------
  // Cycle 3: walk cache tag compare, then walk cache read or L2 request
  // -------------------------------------------------------------------------

  // The tag of the bucket's index was sampled at the end of cycle 2. The
  // macros take one access a cycle and bucket writes come with the beats, so
  // a tag hit in a write or flush cycle goes to the L2.
  assign p3_cache      = (|p3_pick) && wc_probe_valid && wc_probe_tag == p3_bucket[39:12] && !wc_write_low && !wc_write_high && !flush;
  assign wc_read       = p3_cache;
  assign wc_read_index = p3_bucket[11:6];
  assign p3_to_l2      = p3_cache ? '0 : p3_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_pick <= '0;
    end
    else begin
      cache_pick <= p3_cache ? p3_pick : '0;
    end
  end

  // The picked slot's VA, context and size are registered here, so that the
  // bucket compare of cycle 4 starts from flops. A slot in cycle 3 takes no
  // new VA or size before its compare.
  always_comb begin
    p3_va   = '0;
    p3_ctx  = '0;
    p3_size = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      p3_va   = p3_va | ({35{p3_pick[s]}} & slot_va[s]);
      p3_ctx  = p3_ctx | ({16{p3_pick[s]}} & slot_ctx[s]);
      p3_size = p3_size | ({2{p3_pick[s]}} & slot_size[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (|p3_pick) begin
      cache_va   <= p3_va;
      cache_ctx  <= p3_ctx;
      cache_size <= p3_size;
    end
  end

  // -------------------------------------------------------------------------
  // Cycle 4: walk cache bucket compare
  // -------------------------------------------------------------------------

  // The lowest matching entry of the bucket is used
  always_comb begin
    cache_pa   = '0;
    cache_attr = '0;
    for (int e = 3; e >= 0; e--) begin
      cache_entry_hit[e] = entry_match(wc_read_data[e*128 +: 128], cache_va, cache_ctx, cache_size);
      if (cache_entry_hit[e]) begin
        cache_pa   = piece_pa(wc_read_data[e*128 +: 128], cache_va, cache_size);
        cache_attr = wc_read_data[e*128+96 +: 8];
      end
    end
  end

  assign cache_hit = |cache_entry_hit;

  // -------------------------------------------------------------------------
  // L2 request register
  // -------------------------------------------------------------------------

  // The request leaves its register in the cycle after l2_req_ready is seen
  // high, so the ready input goes straight into the register enable.
  assign l2_free = !l2_req_valid || l2_req_ready;

  // Queued slots go first. The slot in cycle 3 is loaded straight away only
  // when none is queued, which keeps its tag compare out of the address mux.
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      l2_queued[s] = slot_state[s] == SLOT_QUEUED;
    end
  end

  mmu_round_robin #(
    .COUNT      (WALK_SLOTS),
    .INDEX_BITS (3)
  ) u_l2_pick (
    .clk         (clk),
    .rst         (rst),
    .request     (l2_queued),
    .advance     (l2_free),
    .grant_valid (l2_queued_valid),
    .grant_index (l2_queued_index)
  );

  always_comb begin
    l2_queued_bucket = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      l2_queued_bucket = l2_queued_bucket | ({34{l2_queued_index == 3'(s)}} & slot_bucket[s]);
    end
  end

  assign l2_direct      = |p3_to_l2;
  assign l2_load_valid  = l2_queued_valid || l2_direct;
  assign l2_load_index  = l2_queued_valid ? l2_queued_index : slot_number(p3_pick);
  assign l2_load_bucket = l2_queued_valid ? l2_queued_bucket : ({34{l2_direct}} & p3_bucket);
  assign l2_load_pick   = !l2_free ? '0 : l2_queued_valid ? WALK_SLOTS'(1) << l2_queued_index : p3_to_l2;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
      l2_req_addr  <= '0;
      l2_req_id    <= '0;
    end
    else if (l2_free) begin
      l2_req_valid <= l2_load_valid;
      l2_req_addr  <= {l2_load_bucket, 6'd0};
      l2_req_id    <= l2_load_valid ? l2_load_index : 3'd0;
    end
  end

  // -------------------------------------------------------------------------
  // L2 beats
  // -------------------------------------------------------------------------

  // The response ready follows the core reset alone and stays high through
  // the clear at the end of a BIST run, when no beat is outstanding.
  always_ff @(posedge clk) begin
    l2_rsp_ready <= !core_rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= l2_rsp_valid && l2_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id   <= l2_rsp_id;
    beat_data <= l2_rsp_data;
  end

  // A request is outstanding from the edge after its acceptance until its
  // last beat. A beat for an id with no request outstanding is dropped, also
  // one that arrives while the slot's next request waits in the register.
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_taken <= 1'b0;
    end
    else begin
      l2_taken <= l2_req_valid && l2_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    l2_taken_id <= l2_req_id;
  end

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      beat_pick[s] = beat_valid && beat_id == 3'(s) && slot_state[s] == SLOT_READ && slot_live[s];
    end
  end

  assign beat_any = |beat_pick;

  always_comb begin
    beat_count      = '0;
    beat_va         = '0;
    beat_ctx        = '0;
    beat_tid        = '0;
    beat_size       = '0;
    beat_bucket     = '0;
    beat_even       = '0;
    beat_found      = 1'b0;
    beat_found_pa   = '0;
    beat_found_attr = '0;
    beat_stale      = 1'b0;
    beat_owner      = 1'b0;
    beat_cancel     = 1'b0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      beat_count      = beat_count | ({2{beat_pick[s]}} & slot_beat[s]);
      beat_va         = beat_va | ({35{beat_pick[s]}} & slot_va[s]);
      beat_ctx        = beat_ctx | ({16{beat_pick[s]}} & slot_ctx[s]);
      beat_tid        = beat_tid | ({3{beat_pick[s]}} & slot_tid[s]);
      beat_size       = beat_size | ({2{beat_pick[s]}} & slot_size[s]);
      beat_bucket     = beat_bucket | ({34{beat_pick[s]}} & slot_bucket[s]);
      beat_even       = beat_even | ({128{beat_pick[s]}} & slot_even_beat[s]);
      beat_found      = beat_found | (beat_pick[s] && slot_found[s]);
      beat_found_pa   = beat_found_pa | ({27{beat_pick[s]}} & slot_pa[s]);
      beat_found_attr = beat_found_attr | ({8{beat_pick[s]}} & slot_attr[s]);
      beat_stale      = beat_stale | (beat_pick[s] && slot_stale[s]);
      beat_owner      = beat_owner | (beat_pick[s] && slot_owner[s]);
      beat_cancel     = beat_cancel | (beat_pick[s] && cancelled[s]);
    end
  end

  assign beat_match   = entry_match(beat_data, beat_va, beat_ctx, beat_size);
  assign beat_pa      = piece_pa(beat_data, beat_va, beat_size);
  assign beat_last    = beat_count == 2'd3;
  assign beat_hit     = beat_found || beat_match;
  assign beat_next    = size_after(cfg_enables[{beat_tid, 2'b00} +: 4], beat_size);
  assign beat_reprobe = beat_any && beat_last && !beat_hit && beat_next[2] && !beat_cancel;
  assign beat_result  = beat_any && beat_last && !beat_reprobe;

  // Bucket writes into the walk cache. A bucket read before a flush is not
  // written, and a later low half at the same index takes the index over.
  assign wc_write_low   = beat_any && beat_count == 2'd1 && !beat_stale;
  assign wc_write_high  = beat_any && beat_last && beat_owner && !beat_stale;
  assign wc_write_index = beat_bucket[11:6];
  assign wc_write_tag   = beat_bucket[39:12];
  assign wc_write_data  = {beat_data, beat_even};

  // -------------------------------------------------------------------------
  // Walk end
  // -------------------------------------------------------------------------

  // A hit ends the walk only when the slot's fill entry is free, otherwise
  // the result waits in the slot.
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      result_valid[s] = (beat_pick[s] && beat_result) || (cache_pick[s] && cache_hit) || slot_state[s] == SLOT_RESULT;
      result_hit[s]   = slot_found[s];
      result_pa[s]    = slot_pa[s];
      result_attr[s]  = slot_attr[s];
      if (beat_pick[s]) begin
        result_hit[s]  = beat_hit;
        result_pa[s]   = beat_found ? beat_found_pa : beat_pa;
        result_attr[s] = beat_found ? beat_found_attr : beat_data[103:96];
      end
      else if (cache_pick[s]) begin
        result_hit[s]  = 1'b1;
        result_pa[s]   = cache_pa;
        result_attr[s] = cache_attr;
      end
      result_take[s] = (beat_pick[s] && !beat_found && beat_match) || (cache_pick[s] && cache_hit);
      result_fill[s] = result_hit[s] && !cancelled[s];
      end_now[s]     = result_valid[s] && (!result_fill[s] || !fill_busy[s]);
      fill_load[s]   = end_now[s] && result_fill[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= '0;
      end_fault <= '0;
      end_fill  <= '0;
    end
    else begin
      end_valid <= end_now;
      end_fault <= end_now & ~result_hit & ~cancelled;
      end_fill  <= fill_load;
    end
  end

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_known  <= '0;
      slot_cancel <= '0;
      slot_stale  <= '0;
      slot_owner  <= '0;
      slot_live   <= '0;
    end
    else begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (grant_pick[s] || (reprobe_fire && reprobe_pick[s])) begin
          slot_state[s] <= SLOT_PROBE;
        end
        else if (p1_pick[s] && p1_miss) begin
          slot_state[s] <= (p1_next[2] && !p1_cancel) ? SLOT_REPROBE : SLOT_RESULT;
        end
        else if (p3_pick[s]) begin
          slot_state[s] <= p3_cache ? SLOT_CACHE : l2_load_pick[s] ? SLOT_READ : SLOT_QUEUED;
        end
        else if (cache_pick[s] && !cache_hit) begin
          slot_state[s] <= SLOT_QUEUED;
        end
        else if (slot_state[s] == SLOT_QUEUED && l2_load_pick[s]) begin
          slot_state[s] <= SLOT_READ;
        end
        else if (beat_pick[s] && beat_reprobe) begin
          slot_state[s] <= SLOT_REPROBE;
        end
        else if (result_valid[s]) begin
          slot_state[s] <= end_now[s] ? SLOT_FREE : SLOT_RESULT;
        end

        if (grant_pick[s]) begin
          slot_known[s] <= 1'b0;
        end
        else if (p1_pick[s] && p1_new) begin
          slot_known[s] <= 1'b1;
        end

        if (grant_pick[s]) begin
          slot_cancel[s] <= 1'b0;
        end
        else if (cancel_now[s]) begin
          slot_cancel[s] <= 1'b1;
        end

        if (busy[s] && flush) begin
          slot_stale[s] <= 1'b1;
        end
        else if (l2_load_pick[s]) begin
          slot_stale[s] <= 1'b0;
        end

        if (l2_load_pick[s] || (beat_pick[s] && beat_last)) begin
          slot_live[s] <= 1'b0;
        end
        else if (l2_taken && l2_taken_id == 3'(s)) begin
          slot_live[s] <= 1'b1;
        end

        if (l2_load_pick[s]) begin
          slot_owner[s] <= 1'b0;
        end
        else if (wc_write_low) begin
          slot_owner[s] <= beat_pick[s] || (slot_owner[s] && slot_bucket[s][11:6] != wc_write_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (grant_pick[s]) begin
        slot_tid[s]   <= start_tid;
        slot_size[s]  <= start_size;
        slot_ports[s] <= start_ports;
      end
      else begin
        if (p1_pick[s] && p1_miss) begin
          slot_size[s] <= p1_next[1:0];
        end
        else if (beat_pick[s] && beat_reprobe) begin
          slot_size[s] <= beat_next[1:0];
        end
        if (join_valid && join_slot == 3'(s)) begin
          slot_ports[s][join_port] <= 1'b1;
        end
      end

      if (p1_pick[s] && p1_new) begin
        slot_va[s]  <= start_va;
        slot_ctx[s] <= start_ctx;
      end

      if (p2_pick[s]) begin
        slot_bucket[s] <= p2_bucket;
      end

      if (l2_load_pick[s]) begin
        slot_beat[s] <= 2'd0;
      end
      else if (beat_pick[s]) begin
        slot_beat[s] <= slot_beat[s] + 2'd1;
      end

      if (beat_pick[s] && !slot_beat[s][0]) begin
        slot_even_beat[s] <= beat_data;
      end

      // First matching entry of the bucket, or a walk cache hit held back
      if (grant_pick[s] || l2_load_pick[s]) begin
        slot_found[s] <= 1'b0;
      end
      else if (result_take[s]) begin
        slot_found[s] <= 1'b1;
      end
      if (result_take[s]) begin
        slot_pa[s]   <= result_pa[s];
        slot_attr[s] <= result_attr[s];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fill buffer
  // -------------------------------------------------------------------------

  // Fills of the demapped context and region that have not been sent are
  // dropped. Those already sent are written and then removed by the sweep.
  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      fill_out[s]  = |fill_sent[s];
      fill_busy[s] = (|fill_pending[s]) || fill_out[s];
      fill_drop[s] = demap_valid && fill_busy[s] && fill_ctx[s] == demap_ctx && (demap_kind || fill_va[s][34:15] == demap_va);
    end
  end

  assign send_ready = {dtlb_fill_ready, itlb_fill_ready};
  assign done_valid = {dtlb_fill_done, itlb_fill_done};
  assign done_tag   = {dtlb_fill_done_tag, itlb_fill_done_tag};

  for (genvar p = 0; p < 2; p++) begin : g_send
    assign send_free[p] = !send_valid[p] || send_ready[p];

    always_comb begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        send_request[p][s] = fill_pending[s][p] && !fill_stop;
        send_pick[p][s]    = send_free[p] && send_grant_valid[p] && send_grant_index[p] == 3'(s);
        done_pick[p][s]    = done_valid[p] && done_tag[p] == 3'(s);
      end
    end

    mmu_round_robin #(
      .COUNT      (WALK_SLOTS),
      .INDEX_BITS (3)
    ) u_send_pick (
      .clk         (clk),
      .rst         (rst),
      .request     (send_request[p]),
      .advance     (send_free[p]),
      .grant_valid (send_grant_valid[p]),
      .grant_index (send_grant_index[p])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        send_valid[p] <= 1'b0;
      end
      else if (send_free[p]) begin
        send_valid[p] <= send_grant_valid[p];
      end
    end

    always_comb begin
      pick_ctx[p]  = '0;
      pick_va[p]   = '0;
      pick_pa[p]   = '0;
      pick_attr[p] = '0;
      pick_size[p] = '0;
      for (int s = 0; s < WALK_SLOTS; s++) begin
        pick_ctx[p]  = pick_ctx[p] | ({16{send_pick[p][s]}} & fill_ctx[s]);
        pick_va[p]   = pick_va[p] | ({35{send_pick[p][s]}} & fill_va[s]);
        pick_pa[p]   = pick_pa[p] | ({27{send_pick[p][s]}} & fill_pa[s]);
        pick_attr[p] = pick_attr[p] | ({8{send_pick[p][s]}} & fill_attr[s]);
        pick_size[p] = pick_size[p] | ({2{send_pick[p][s]}} & fill_size[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (send_free[p] && send_grant_valid[p]) begin
        send_ctx[p]  <= pick_ctx[p];
        send_va[p]   <= pick_va[p];
        send_pa[p]   <= pick_pa[p];
        send_attr[p] <= pick_attr[p];
        send_size[p] <= pick_size[p];
        send_tag[p]  <= send_grant_index[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        fill_pending[s] <= 2'b00;
        fill_sent[s]    <= 2'b00;
      end
      fill_old          <= '0;
      itlb_fill_release <= '0;
      dtlb_fill_release <= '0;
    end
    else begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (fill_load[s]) begin
          fill_pending[s] <= slot_ports[s];
          fill_sent[s]    <= 2'b00;
          fill_old[s]     <= demap_valid;
        end
        else begin
          for (int p = 0; p < 2; p++) begin
            if (send_pick[p][s]) begin
              fill_pending[s][p] <= 1'b0;
              fill_sent[s][p]    <= 1'b1;
            end
            else if (fill_drop[s]) begin
              fill_pending[s][p] <= 1'b0;
            end
            if (done_pick[p][s]) begin
              fill_sent[s][p] <= 1'b0;
            end
          end
          if (!fill_busy[s]) begin
            fill_old[s] <= 1'b0;
          end
          else if (demap_valid) begin
            fill_old[s] <= 1'b1;
          end
        end
        itlb_fill_release[s] <= done_pick[0][s] || (fill_drop[s] && fill_pending[s][0]);
        dtlb_fill_release[s] <= done_pick[1][s] || (fill_drop[s] && fill_pending[s][1]);
      end
    end
  end

  // A free fill entry follows its slot, so the entry's load enable is the
  // registered busy flag and not the walk end, which comes late in cycle 4
  // from the bucket compare. The entry is read only while it is busy.
  always_ff @(posedge clk) begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (!fill_busy[s]) begin
        fill_ctx[s]  <= slot_ctx[s];
        fill_va[s]   <= slot_va[s];
        fill_pa[s]   <= result_pa[s];
        fill_attr[s] <= result_attr[s];
        fill_size[s] <= slot_size[s];
      end
    end
  end

  assign fills_old  = |fill_old;
  assign fills_sent = |fill_out;

  // -------------------------------------------------------------------------
  // Fill ports
  // -------------------------------------------------------------------------

  assign itlb_fill_valid = send_valid[0];
  assign itlb_fill_ctx   = send_ctx[0];
  assign itlb_fill_va    = send_va[0];
  assign itlb_fill_pa    = send_pa[0];
  assign itlb_fill_attr  = send_attr[0];
  assign itlb_fill_size  = send_size[0];
  assign itlb_fill_tag   = send_tag[0];

  assign dtlb_fill_valid = send_valid[1];
  assign dtlb_fill_ctx   = send_ctx[1];
  assign dtlb_fill_va    = send_va[1];
  assign dtlb_fill_pa    = send_pa[1];
  assign dtlb_fill_attr  = send_attr[1];
  assign dtlb_fill_size  = send_size[1];
  assign dtlb_fill_tag   = send_tag[1];

  assign idle = !(|busy) && !(|fill_busy);

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) !(|(fill_load & fill_busy)));

  // The registered compare operands equal the picked slot's
  always_comb begin
    cache_slot_va   = '0;
    cache_slot_ctx  = '0;
    cache_slot_size = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      cache_slot_va   = cache_slot_va | ({35{cache_pick[s]}} & slot_va[s]);
      cache_slot_ctx  = cache_slot_ctx | ({16{cache_pick[s]}} & slot_ctx[s]);
      cache_slot_size = cache_slot_size | ({2{cache_pick[s]}} & slot_size[s]);
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(|cache_pick) || (cache_va == cache_slot_va && cache_ctx == cache_slot_ctx && cache_size == cache_slot_size));

endmodule
