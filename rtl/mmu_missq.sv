// ---------------------------------------------------------------------------
// mmu_missq.sv  Per-thread miss queues and done events
// ---------------------------------------------------------------------------

module mmu_missq #(
  parameter int WALK_SLOTS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Miss records
  input  logic                  if_miss_valid,
  input  logic [2:0]            if_miss_tid,
  input  logic [15:0]           if_miss_ctx,
  input  logic [47:13]          if_miss_va,
  output logic                  if_miss_accept,
  input  logic                  ls_miss_valid,
  input  logic [2:0]            ls_miss_tid,
  input  logic [15:0]           ls_miss_ctx,
  input  logic [47:13]          ls_miss_va,
  output logic                  ls_miss_accept,

  // Merge with walks in flight
  output logic [15:0]           merge_ctx,
  output logic [47:13]          merge_va,
  input  logic                  merge_hit,
  input  logic [2:0]            merge_slot,
  input  logic [WALK_SLOTS-1:0] slot_open,
  output logic                  join_valid,
  output logic [2:0]            join_slot,
  output logic                  join_port,

  // Walk start
  input  logic [31:0]           enables,
  output logic                  start_request,
  output logic [2:0]            start_tid,
  output logic [1:0]            start_ports,
  input  logic                  start_grant,
  input  logic [2:0]            start_slot,
  output logic [47:13]          start_va,
  output logic [15:0]           start_ctx,

  // Walk end and fill completion, one bit per slot
  input  logic [WALK_SLOTS-1:0] end_valid,
  input  logic [WALK_SLOTS-1:0] end_fault,
  input  logic [WALK_SLOTS-1:0] end_fill,
  input  logic [WALK_SLOTS-1:0] itlb_fill_release,
  input  logic [WALK_SLOTS-1:0] dtlb_fill_release,

  // Done events
  output logic                  if_done_valid,
  output logic [2:0]            if_done_tid,
  output logic                  if_done_fault,
  output logic                  ls_done_valid,
  output logic [2:0]            ls_done_tid,
  output logic                  ls_done_fault,

  // BIST
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [4:0]            bist_addr,
  input  logic                  bist_invert,
  input  logic                  bist_checker,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail,
  output logic                  idle
);

  // Entry e belongs to thread e[4:2]. Its word in the two stores:
  //   Store          Bits    Field
  //   u_store_low    34:0    VA[47:13]
  //   u_store_low    45:35   zero
  //   u_store_high   15:0    context
  //   u_store_high   45:16   zero
  // The port, link and result of an entry are flags in flip-flops.

  localparam int ENTRIES = 32;

  localparam logic [2:0] ENTRY_FREE   = 3'd0;
  localparam logic [2:0] ENTRY_WRITE  = 3'd1;  // in the write buffer
  localparam logic [2:0] ENTRY_WAIT   = 3'd2;  // stored, no walk yet
  localparam logic [2:0] ENTRY_FOLLOW = 3'd3;  // joined to a waiting entry (link = entry)
  localparam logic [2:0] ENTRY_LINKED = 3'd4;  // joined to a walk (link = slot)
  localparam logic [2:0] ENTRY_DONE   = 3'd5;  // result known, waits for its turn

  typedef struct packed {
    logic        port;
    logic [4:0]  entry;
    logic [15:0] ctx;
    logic [34:0] va;
  } miss_record_t;

  // Entry flags
  logic [ENTRIES-1:0][2:0] entry_state;
  logic [ENTRIES-1:0]      entry_port;
  logic [4:0]              entry_link [ENTRIES];
  logic [ENTRIES-1:0]      entry_fault;
  logic [ENTRIES-1:0]      entry_fill_wait;
  logic [7:0][1:0]         head;
  logic [7:0][1:0]         tail;
  logic [7:0][2:0]         thread_used;

  // Accept and write buffer
  logic [2:0]              ls_used;
  logic                    ls_same_thread;
  logic [4:0]              if_entry;
  logic [4:0]              ls_entry;
  miss_record_t            if_record;
  miss_record_t            ls_record;
  logic [1:0]              buffer_valid;
  miss_record_t [1:0]      buffer;
  logic [1:0]              buffer_valid_next;
  miss_record_t [1:0]      buffer_next;
  miss_record_t            write_record;
  logic                    write_now;

  // Link of the stored miss
  logic                    last_valid;
  logic [4:0]              last_entry;
  logic [15:0]             last_ctx;
  logic [34:0]             last_va;
  logic                    last_same;
  logic [2:0]              last_state;
  logic [4:0]              last_link;
  logic [4:0]              leader;
  logic                    leader_waits;
  logic                    leader_starts;
  logic [7:0]              open_slots;
  logic                    joins_linked;
  logic [2:0]              write_state;
  logic [4:0]              write_link;
  logic                    write_fault;

  // Walk start
  logic                    candidate_valid;
  logic [4:0]              candidate;
  logic [2:0]              candidate_tid;
  logic                    candidate_no_size;
  logic                    instant_fault;
  logic                    fire;
  logic [ENTRIES-1:0]      follows_candidate;
  logic [ENTRIES-1:0]      waiting;
  logic [7:0]              thread_waiting;
  logic [7:0][1:0]         thread_first;
  logic                    pick_valid;
  logic [2:0]              pick_tid;
  logic [2:0]              started_state;
  // The zero fields of the miss word are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]             store_low_word;
  logic [45:0]             store_high_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Walk end
  logic [7:0]              ended;
  logic [7:0]              faulted;
  logic [7:0]              filled;
  logic [7:0]              itlb_released;
  logic [7:0]              dtlb_released;

  // Retire
  logic [7:0][4:0]         head_entry;
  logic [7:0]              head_ready;
  logic [7:0]              if_retire_request;
  logic [7:0]              ls_retire_request;
  logic                    if_retire_valid;
  logic [2:0]              if_retire_tid;
  logic                    ls_retire_valid;
  logic [2:0]              ls_retire_tid;
  logic [ENTRIES-1:0]      retired;
  logic [4:0]              if_head_entry;
  logic [4:0]              ls_head_entry;

  // -------------------------------------------------------------------------
  // Accept
  // -------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      thread_used[t] = '0;
      for (int k = 0; k < 4; k++) begin
        thread_used[t] = thread_used[t] + 3'(entry_state[t*4+k] != ENTRY_FREE);
      end
    end
  end

  // The buffer writes one record a cycle, so it always has room for one
  // new miss and has room for two unless both places are taken.
  assign ls_same_thread = if_miss_accept && if_miss_tid == ls_miss_tid;
  assign ls_used        = thread_used[ls_miss_tid] + 3'(ls_same_thread);
  assign if_miss_accept = if_miss_valid && thread_used[if_miss_tid] != 3'd4;
  assign ls_miss_accept = ls_miss_valid && ls_used < 3'd4 && (!buffer_valid[1] || !if_miss_accept);

  assign if_entry = {if_miss_tid, tail[if_miss_tid]};
  assign ls_entry = {ls_miss_tid, tail[ls_miss_tid] + 2'(ls_same_thread)};

  assign if_record = {1'b0, if_entry, if_miss_ctx, if_miss_va};
  assign ls_record = {1'b1, ls_entry, ls_miss_ctx, ls_miss_va};

  // Older record first, then the instruction miss, then the data miss
  always_comb begin
    buffer_next       = buffer;
    buffer_valid_next = 2'b00;
    if (buffer_valid[1]) begin
      buffer_next[0]       = buffer[1];
      buffer_next[1]       = if_miss_accept ? if_record : ls_record;
      buffer_valid_next[0] = 1'b1;
      buffer_valid_next[1] = if_miss_accept || ls_miss_accept;
    end
    else begin
      buffer_next[0]       = if_miss_accept ? if_record : ls_record;
      buffer_next[1]       = ls_record;
      buffer_valid_next[0] = if_miss_accept || ls_miss_accept;
      buffer_valid_next[1] = if_miss_accept && ls_miss_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 2'b00;
    end
    else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end
    else begin
      for (int t = 0; t < 8; t++) begin
        tail[t] <= tail[t] + 2'(if_miss_accept && if_miss_tid == 3'(t)) + 2'(ls_miss_accept && ls_miss_tid == 3'(t));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Store write and link
  // -------------------------------------------------------------------------

  assign write_now    = buffer_valid[0];
  assign write_record = buffer[0];
  assign merge_ctx    = write_record.ctx;
  assign merge_va     = write_record.va;

  always_comb begin
    open_slots                 = '0;
    open_slots[WALK_SLOTS-1:0] = slot_open;
  end

  // A miss to the same page as the previously stored one takes its link, so
  // that same-cycle and back-to-back misses share one walk.
  assign last_same     = last_valid && last_ctx == write_record.ctx && last_va == write_record.va;
  assign last_state    = entry_state[last_entry];
  assign last_link     = entry_link[last_entry];
  assign leader        = last_state == ENTRY_FOLLOW ? last_link : last_entry;
  assign leader_waits  = last_same && (last_state == ENTRY_WAIT || last_state == ENTRY_FOLLOW);
  assign leader_starts = leader_waits && candidate_valid && candidate == leader;
  assign joins_linked  = last_same && last_state == ENTRY_LINKED && open_slots[last_link[2:0]];

  always_comb begin
    write_state = ENTRY_WAIT;
    write_link  = '0;
    write_fault = 1'b0;
    join_valid  = 1'b0;
    join_slot   = '0;
    if (merge_hit) begin
      write_state = ENTRY_LINKED;
      write_link  = {2'd0, merge_slot};
      join_valid  = write_now;
      join_slot   = merge_slot;
    end
    else if (leader_starts && fire) begin
      write_state = started_state;
      write_link  = {2'd0, start_slot};
      write_fault = instant_fault;
    end
    else if (leader_waits) begin
      write_state = ENTRY_FOLLOW;
      write_link  = leader;
    end
    else if (joins_linked) begin
      write_state = ENTRY_LINKED;
      write_link  = last_link;
      join_valid  = write_now;
      join_slot   = last_link[2:0];
    end
  end

  assign join_port = write_record.port;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end
    else if (write_now) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      last_entry <= write_record.entry;
      last_ctx   <= write_record.ctx;
      last_va    <= write_record.va;
    end
  end

  // -------------------------------------------------------------------------
  // Walk start
  // -------------------------------------------------------------------------

  // The oldest waiting entry of a thread is the next candidate for a slot.
  // A thread with no enabled page size faults without a slot.
  assign candidate_tid     = candidate[4:2];
  assign candidate_no_size = enables[{candidate_tid, 2'b00} +: 4] == 4'd0;
  assign instant_fault     = candidate_valid && candidate_no_size;
  assign start_request     = candidate_valid && !candidate_no_size;
  assign start_tid         = candidate_tid;
  assign fire              = instant_fault || start_grant;
  assign started_state     = instant_fault ? ENTRY_DONE : ENTRY_LINKED;

  always_comb begin
    start_ports = '0;
    start_ports[entry_port[candidate]] = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      follows_candidate[e] = entry_state[e] == ENTRY_FOLLOW && entry_link[e] == candidate;
      if (follows_candidate[e]) begin
        start_ports[entry_port[e]] = 1'b1;
      end
    end
    if (write_now && !merge_hit && leader_starts) begin
      start_ports[write_record.port] = 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = entry_state[e] == ENTRY_WAIT && !(candidate_valid && candidate == 5'(e));
    end
    for (int t = 0; t < 8; t++) begin
      thread_waiting[t] = 1'b0;
      thread_first[t]   = '0;
      for (int k = 3; k >= 0; k--) begin
        if (waiting[{3'(t), head[t] + 2'(k)}]) begin
          thread_waiting[t] = 1'b1;
          thread_first[t]   = head[t] + 2'(k);
        end
      end
    end
  end

  mmu_round_robin #(
    .COUNT      (8),
    .INDEX_BITS (3)
  ) u_start_pick (
    .clk         (clk),
    .rst         (rst),
    .request     (thread_waiting),
    .advance     (!candidate_valid || fire),
    .grant_valid (pick_valid),
    .grant_index (pick_tid)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end
    else if (!candidate_valid || fire) begin
      candidate_valid <= pick_valid;
      candidate       <= {pick_tid, thread_first[pick_tid]};
    end
  end

  // -------------------------------------------------------------------------
  // Stores
  // -------------------------------------------------------------------------

  mmu_regfile_32x46 u_store_low (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wen          (write_now),
    .waddr        (write_record.entry),
    .wdata        ({11'd0, write_record.va}),
    .ren          (start_grant),
    .raddr        (candidate),
    .rdata        (store_low_word),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  mmu_regfile_32x46 u_store_high (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wen          (write_now),
    .waddr        (write_record.entry),
    .wdata        ({30'd0, write_record.ctx}),
    .ren          (start_grant),
    .raddr        (candidate),
    .rdata        (store_high_word),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  assign start_va  = store_low_word[34:0];
  assign start_ctx = store_high_word[15:0];

  // -------------------------------------------------------------------------
  // Walk end and fill completion
  // -------------------------------------------------------------------------

  always_comb begin
    ended                       = '0;
    faulted                     = '0;
    filled                      = '0;
    itlb_released               = '0;
    dtlb_released               = '0;
    ended[WALK_SLOTS-1:0]         = end_valid;
    faulted[WALK_SLOTS-1:0]       = end_fault;
    filled[WALK_SLOTS-1:0]        = end_fill;
    itlb_released[WALK_SLOTS-1:0] = itlb_fill_release;
    dtlb_released[WALK_SLOTS-1:0] = dtlb_fill_release;
  end

  // -------------------------------------------------------------------------
  // Retire
  // -------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      head_entry[t]        = {3'(t), head[t]};
      head_ready[t]        = entry_state[head_entry[t]] == ENTRY_DONE && !entry_fill_wait[head_entry[t]];
      if_retire_request[t] = head_ready[t] && !entry_port[head_entry[t]];
      ls_retire_request[t] = head_ready[t] && entry_port[head_entry[t]];
    end
  end

  mmu_round_robin #(
    .COUNT      (8),
    .INDEX_BITS (3)
  ) u_if_retire_pick (
    .clk         (clk),
    .rst         (rst),
    .request     (if_retire_request),
    .advance     (1'b1),
    .grant_valid (if_retire_valid),
    .grant_index (if_retire_tid)
  );

  mmu_round_robin #(
    .COUNT      (8),
    .INDEX_BITS (3)
  ) u_ls_retire_pick (
    .clk         (clk),
    .rst         (rst),
    .request     (ls_retire_request),
    .advance     (1'b1),
    .grant_valid (ls_retire_valid),
    .grant_index (ls_retire_tid)
  );

  assign if_head_entry = {if_retire_tid, head[if_retire_tid]};
  assign ls_head_entry = {ls_retire_tid, head[ls_retire_tid]};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retired[e] = (if_retire_valid && if_head_entry == 5'(e)) || (ls_retire_valid && ls_head_entry == 5'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head          <= '0;
      if_done_valid <= 1'b0;
      if_done_tid   <= '0;
      if_done_fault <= 1'b0;
      ls_done_valid <= 1'b0;
      ls_done_tid   <= '0;
      ls_done_fault <= 1'b0;
    end
    else begin
      for (int t = 0; t < 8; t++) begin
        head[t] <= head[t] + 2'(retired[{3'(t), head[t]}]);
      end
      if_done_valid <= if_retire_valid;
      if_done_tid   <= if_retire_valid ? if_retire_tid : 3'd0;
      if_done_fault <= if_retire_valid && entry_fault[if_head_entry];
      ls_done_valid <= ls_retire_valid;
      ls_done_tid   <= ls_retire_valid ? ls_retire_tid : 3'd0;
      ls_done_fault <= ls_retire_valid && entry_fault[ls_head_entry];
    end
  end

  // -------------------------------------------------------------------------
  // Entry flags
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_state     <= '0;
      entry_fill_wait <= '0;
    end
    else begin
      for (int e = 0; e < ENTRIES; e++) begin
        case (entry_state[e])
          ENTRY_FREE: begin
            if ((if_miss_accept && if_entry == 5'(e)) || (ls_miss_accept && ls_entry == 5'(e))) begin
              entry_state[e] <= ENTRY_WRITE;
            end
          end
          ENTRY_WRITE: begin
            if (write_now && write_record.entry == 5'(e)) begin
              entry_state[e] <= write_state;
            end
          end
          ENTRY_WAIT: begin
            if (fire && candidate == 5'(e)) begin
              entry_state[e] <= started_state;
            end
          end
          ENTRY_FOLLOW: begin
            if (fire && follows_candidate[e]) begin
              entry_state[e] <= started_state;
            end
          end
          ENTRY_LINKED: begin
            if (ended[entry_link[e][2:0]]) begin
              entry_state[e]     <= ENTRY_DONE;
              entry_fill_wait[e] <= filled[entry_link[e][2:0]];
            end
          end
          default: begin
            if (retired[e]) begin
              entry_state[e] <= ENTRY_FREE;
            end
            if (entry_port[e] ? dtlb_released[entry_link[e][2:0]] : itlb_released[entry_link[e][2:0]]) begin
              entry_fill_wait[e] <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // Port, link and fault change only with the state above
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_state[e] == ENTRY_FREE) begin
        entry_port[e] <= ls_miss_accept && ls_entry == 5'(e);
      end
      if (entry_state[e] == ENTRY_WRITE && write_now && write_record.entry == 5'(e)) begin
        entry_link[e]  <= write_link;
        entry_fault[e] <= write_fault;
      end
      if ((entry_state[e] == ENTRY_WAIT && candidate == 5'(e)) || (entry_state[e] == ENTRY_FOLLOW && follows_candidate[e])) begin
        if (fire) begin
          entry_link[e]  <= {2'd0, start_slot};
          entry_fault[e] <= instant_fault;
        end
      end
      if (entry_state[e] == ENTRY_LINKED && ended[entry_link[e][2:0]]) begin
        entry_fault[e] <= faulted[entry_link[e][2:0]];
      end
    end
  end

  assign idle = entry_state == '0 && !buffer_valid[0];

endmodule
