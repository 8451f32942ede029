-- ---------------------------------------------------------------------------
-- lookup_pipeline.m  Lookup, fill and demap pipeline by cycle
-- ---------------------------------------------------------------------------

-- One rule firing is one rising edge of clk, with every input chosen freely.
-- The model has two start states that share no variables. The first follows
-- one TLB through lookup, fill, demap and sweep. The second follows misses
-- from both ports into the two-entry miss buffer, the queue store and the
-- walk, with every lookup a miss. A macro conflict only turns a lookup into
-- a retry, which records nothing, so the two parts need not run together.

-- The TLB has two sets of two ways, and page p lies in set p, so a sweep can
-- be before or behind the set of a fill. Both pages lie in one 256 MB region.
-- One walk slot and a two-entry fill buffer stand for the walker, and a
-- lookup is followed only up to its macro read, where its outcome is fixed.

-- Left out to stay within five minutes: the other 126 sets and, for the data
-- TLB, two more ways (the sweep visits sets in the same way), the second
-- TLB's fill pipeline (the same module), large pages and L2 beats (both in
-- the walk protocol model), and four misses per thread in the second part.

const
  WAY_COUNT    : 2;
  FILL_DEPTH   : 2;
  THREAD_COUNT : 2;
  STORE_DEPTH  : 2;  -- misses recorded per thread, four in the design
  BUFFER_DEPTH : 2;

type
  ctx_id      : 0..1;
  page_id     : 0..1;
  way_id      : 0..WAY_COUNT-1;
  fill_index  : 0..FILL_DEPTH-1;
  fill_level  : 0..FILL_DEPTH;
  thread_id   : 0..THREAD_COUNT-1;
  store_index : 0..STORE_DEPTH-1;
  store_level : 0..STORE_DEPTH;
  buffer_index: 0..BUFFER_DEPTH-1;
  buffer_level: 0..BUFFER_DEPTH;
  port_id     : enum { iport, dport };
  scenario_id : enum { fill_and_demap, double_miss };

  -- TLB: tag in the macro, valid bit in a flip-flop
  tlb_entry : record
    valid : boolean;
    ctx   : ctx_id;
    stale : boolean;  -- ghost, removed by an accepted demap
  end;

  lookup_stage : record
    valid : boolean;
    ctx   : ctx_id;
    page  : page_id;
    old   : boolean;  -- ghost, accepted no later than the last demap
  end;

  translation : record
    ctx   : ctx_id;
    page  : page_id;
    stale : boolean;  -- ghost
  end;

  write_stage : record
    valid   : boolean;
    ctx     : ctx_id;
    page    : page_id;
    way     : way_id;
    replace : boolean;
    stale   : boolean;  -- ghost
  end;

  walk_slot : record
    busy   : boolean;
    ctx    : ctx_id;
    page   : page_id;
    cancel : boolean;
    stale  : boolean;  -- ghost
  end;

  demap_state : enum { demap_idle, demap_compare, demap_wait, demap_sweep, demap_last };
  demap_kind  : enum { by_page, by_context };
  demap_reg : record
    state : demap_state;
    kind  : demap_kind;
    ctx   : ctx_id;
    page  : page_id;
    set   : page_id;                    -- set read by the sweep at the last edge
    hit   : array [way_id] of boolean;  -- ways of that set to clear
  end;

  -- Miss path
  miss_link : enum { waiting, follows, linked, completed };
  recorded_miss : record
    port : port_id;
    page : page_id;
    link : miss_link;
  end;
  buffered_miss : record
    thread : thread_id;
    miss   : recorded_miss;
  end;
  thread_store : record
    count : store_level;
    entry : array [store_index] of recorded_miss;
  end;
  miss_input : record
    valid  : boolean;
    thread : thread_id;
    page   : page_id;
  end;

var
  scenario : scenario_id;

  -- fill and demap
  tlb         : array [page_id] of array [way_id] of tlb_entry;
  pointer     : array [page_id] of way_id;
  lookup      : lookup_stage;
  ready       : boolean;
  fill_buffer : array [fill_index] of translation;
  fill_count  : fill_level;
  fill_write  : write_stage;
  slot        : walk_slot;
  demap       : demap_reg;

  -- double miss
  buffer       : array [buffer_index] of buffered_miss;
  buffer_count : buffer_level;
  store        : array [thread_id] of thread_store;
  walk_busy    : boolean;
  walk_page    : page_id;
  misses_out   : array [thread_id] of 0..STORE_DEPTH+BUFFER_DEPTH;  -- ghost

-- ===========================================================================
-- Fill and demap
-- ===========================================================================

function demap_covers(c : ctx_id; p : page_id) : boolean;
begin
  return demap.ctx = c & (demap.kind = by_context | demap.page = p);
end;

-- Cancel compare of the walk's context and 256 MB region
function demap_cancels(c : ctx_id) : boolean;
begin
  return demap.ctx = c;
end;

function uncancelled_fills() : boolean;
begin
  return fill_count > 0 | fill_write.valid;
end;

procedure pop_fill();
begin
  for i : fill_index do
    if i < fill_count - 1 then
      fill_buffer[i] := fill_buffer[i+1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
end;

-- Way for a fill: the same translation, else the lowest invalid way, else
-- the round-robin way. Valid bits are those of the cycle of the set read.
function fill_way(c : ctx_id; p : page_id) : way_id;
begin
  for w : way_id do
    if tlb[p][w].valid then
      if tlb[p][w].ctx = c then
        return w;
      end;
    end;
  end;
  for w : way_id do
    if !tlb[p][w].valid then
      return w;
    end;
  end;
  return pointer[p];
end;

procedure apply_cancel();
var
  kept : 0..FILL_DEPTH;
begin
  if slot.busy then
    if demap_cancels(slot.ctx) then
      slot.cancel := true;
      undefine slot.stale;
    end;
  end;

  kept := 0;
  for i : fill_index do
    if i < fill_count then
      if !demap_cancels(fill_buffer[i].ctx) then
        fill_buffer[kept] := fill_buffer[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : fill_index do
    if i >= kept then
      undefine fill_buffer[i];
    end;
  end;
  fill_count := kept;

  if fill_write.valid then
    if demap_cancels(fill_write.ctx) then
      undefine fill_write;
      fill_write.valid := false;
    end;
  end;
end;

procedure mark_removed();
begin
  for p : page_id do
    for w : way_id do
      if tlb[p][w].valid then
        if demap_covers(tlb[p][w].ctx, p) then
          tlb[p][w].stale := true;
        end;
      end;
    end;
  end;
  for i : fill_index do
    if i < fill_count then
      if demap_covers(fill_buffer[i].ctx, fill_buffer[i].page) then
        fill_buffer[i].stale := true;
      end;
    end;
  end;
  if fill_write.valid then
    if demap_covers(fill_write.ctx, fill_write.page) then
      fill_write.stale := true;
    end;
  end;
  if slot.busy & !slot.cancel then
    if demap_covers(slot.ctx, slot.page) then
      slot.stale := true;
    end;
  end;
end;

-- look: none, or context and page. request: none, page demap (context and
-- page), or context demap. walker: none, walk start (context and page), walk
-- end with a fault, walk end with a hit.
ruleset look : 0..4; request : 0..6; walker : 0..6 do
  rule "clock, fill and demap"
    scenario = fill_and_demap
    & (look = 0 | ready)
    & (request = 0 | demap.state = demap_idle)
    & (walker >= 1 & walker <= 4 -> !slot.busy)
    & (walker >= 5 -> slot.busy)
    & (walker = 6 -> slot.cancel | fill_count < FILL_DEPTH)
  ==>
  var
    macro_taken : boolean;
    sweep_start : boolean;
    next_write  : write_stage;
  begin
    macro_taken := false;
    undefine next_write;
    next_write.valid := false;

    -- cancel from the demap accepted at the last edge
    if demap.state = demap_compare then
      apply_cancel();
      demap.state := demap_wait;
    end;

    -- sweep: clear the ways read at the last edge
    if demap.state = demap_sweep | demap.state = demap_last then
      for v : way_id do
        if demap.hit[v] then
          tlb[demap.set][v].valid := false;
          undefine tlb[demap.set][v].ctx;
          undefine tlb[demap.set][v].stale;
        end;
      end;
      if demap.state = demap_last then
        for q : page_id do
          for v : way_id do
            assert !(tlb[q][v].valid & tlb[q][v].stale) "removed translation left after the sweep";
          end;
        end;
        undefine demap;
        demap.state := demap_idle;
      else
        demap.state := demap_last;
        demap.set := 1;
      end;
    end;

    -- fill write
    if fill_write.valid then
      assert !(fill_write.stale & demap.state = demap_idle) "removed translation written after its sweep";
      macro_taken := true;
      tlb[fill_write.page][fill_write.way].valid := true;
      tlb[fill_write.page][fill_write.way].ctx   := fill_write.ctx;
      tlb[fill_write.page][fill_write.way].stale := fill_write.stale;
      if fill_write.replace then
        pointer[fill_write.page] := (fill_write.way + 1) % WAY_COUNT;
      end;
    end;

    -- sweep start once every uncancelled fill is written
    sweep_start := demap.state = demap_wait & !uncancelled_fills() & !macro_taken;
    if sweep_start | demap.state = demap_last then
      assert !macro_taken "two macro accesses in one cycle";
      macro_taken := true;
      if sweep_start then
        demap.state := demap_sweep;
        demap.set := 0;
      end;
      for v : way_id do
        demap.hit[v] := tlb[demap.set][v].valid & demap_covers(tlb[demap.set][v].ctx, demap.set);
      end;
    end;

    -- fill read, held back only while the sweep runs
    if !macro_taken & fill_count > 0 & demap.state != demap_sweep & demap.state != demap_last then
      macro_taken := true;
      next_write.valid := true;
      next_write.ctx   := fill_buffer[0].ctx;
      next_write.page  := fill_buffer[0].page;
      next_write.way   := fill_way(fill_buffer[0].ctx, fill_buffer[0].page);
      next_write.replace := forall v : way_id do tlb[fill_buffer[0].page][v].valid
                                                 & tlb[fill_buffer[0].page][v].ctx != fill_buffer[0].ctx endforall;
      next_write.stale := fill_buffer[0].stale;
      pop_fill();
    end;

    -- lookup read, with the valid bits of this cycle
    if lookup.valid & !macro_taken then
      for v : way_id do
        if tlb[lookup.page][v].valid then
          if tlb[lookup.page][v].ctx = lookup.ctx then
            if !lookup.old then
              assert !tlb[lookup.page][v].stale "lookup after a demap hit a removed translation";
            end;
          end;
        end;
      end;
    end;
    undefine fill_write;
    fill_write := next_write;

    -- walker
    if walker >= 1 & walker <= 4 then
      slot.busy   := true;
      slot.ctx    := (walker - 1) / 2;
      slot.page   := (walker - 1) % 2;
      slot.cancel := false;
      slot.stale  := false;
    elsif walker >= 5 then
      if walker = 6 & !slot.cancel then
        fill_buffer[fill_count].ctx   := slot.ctx;
        fill_buffer[fill_count].page  := slot.page;
        fill_buffer[fill_count].stale := slot.stale;
        fill_count := fill_count + 1;
      end;
      undefine slot;
      slot.busy := false;
    end;

    -- demap acceptance
    if request > 0 then
      demap.state := demap_compare;
      if request <= 4 then
        demap.kind := by_page;
        demap.ctx  := (request - 1) / 2;
        demap.page := (request - 1) % 2;
      else
        demap.kind := by_context;
        demap.ctx  := request - 5;
      end;
      mark_removed();
      if lookup.valid then
        lookup.old := true;
      end;
    end;

    -- lookup acceptance
    undefine lookup;
    lookup.valid := false;
    if look > 0 then
      lookup.valid := true;
      lookup.ctx   := (look - 1) / 2;
      lookup.page  := (look - 1) % 2;
      lookup.old   := request > 0;
    end;

    -- ready is low from the cycle after acceptance until the sweep ends
    ready := demap.state = demap_idle;
  end;
end;

startstate "fill and demap"
begin
  undefine buffer;
  undefine buffer_count;
  undefine store;
  undefine walk_busy;
  undefine walk_page;
  undefine misses_out;

  scenario := fill_and_demap;
  for p : page_id do
    for w : way_id do
      undefine tlb[p][w];
      tlb[p][w].valid := false;
    end;
    pointer[p] := 0;
  end;
  undefine lookup;
  lookup.valid := false;
  ready := true;
  undefine fill_buffer;
  fill_count := 0;
  undefine fill_write;
  fill_write.valid := false;
  undefine slot;
  slot.busy := false;
  undefine demap;
  demap.state := demap_idle;
end;

invariant "no translation twice in a set"
  scenario = fill_and_demap ->
  forall p : page_id do
    !(tlb[p][0].valid & tlb[p][1].valid & tlb[p][0].ctx = tlb[p][1].ctx)
  endforall;

liveness "every demap and every fill completes"
  scenario = fill_and_demap -> (demap.state = demap_idle & fill_count = 0 & !fill_write.valid);

-- ===========================================================================
-- Both ports miss in one cycle
-- ===========================================================================

-- Every lookup in this part misses in one context. Misses reach the record
-- stage with the instruction miss first. The walk stands for every walk slot
-- and ends at any edge, and a miss recorded at that edge does not join it.

function recorded(t : thread_id) : 0..STORE_DEPTH+BUFFER_DEPTH;
var
  n : 0..STORE_DEPTH+BUFFER_DEPTH;
begin
  n := store[t].count;
  for b : buffer_index do
    if b < buffer_count then
      if buffer[b].thread = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function oldest_waiting_miss(t : thread_id; i : store_index) : boolean;
begin
  return i < store[t].count
       & store[t].entry[i].link = waiting
       & forall j : store_index do j < i -> store[t].entry[j].link != waiting endforall;
end;

procedure push_buffer(t : thread_id; q : port_id; p : page_id; link : miss_link);
begin
  assert buffer_count < BUFFER_DEPTH "miss buffer overflow";
  buffer[buffer_count].thread    := t;
  buffer[buffer_count].miss.port := q;
  buffer[buffer_count].miss.page := p;
  buffer[buffer_count].miss.link := link;
  buffer_count := buffer_count + 1;
  misses_out[t] := misses_out[t] + 1;
end;

procedure set_links(before : miss_link; after : miss_link; p : page_id);
begin
  for b : buffer_index do
    if b < buffer_count then
      if buffer[b].miss.link = before & buffer[b].miss.page = p then
        buffer[b].miss.link := after;
      end;
    end;
  end;
  for t : thread_id do
    for i : store_index do
      if i < store[t].count then
        if store[t].entry[i].link = before & store[t].entry[i].page = p then
          store[t].entry[i].link := after;
        end;
      end;
    end;
  end;
end;

procedure retire_head(t : thread_id; q : port_id);
begin
  assert store[t].count > 0 & store[t].entry[0].link = completed & store[t].entry[0].port = q "done event without a completed miss";
  for i : store_index do
    if i < store[t].count - 1 then
      store[t].entry[i] := store[t].entry[i+1];
    end;
  end;
  store[t].count := store[t].count - 1;
  undefine store[t].entry[store[t].count];
  misses_out[t] := misses_out[t] - 1;
end;

function done_ready(t : thread_id; q : port_id) : boolean;
begin
  return store[t].count > 0 & store[t].entry[0].link = completed & store[t].entry[0].port = q;
end;

-- imiss, dmiss: none, or thread and page. walk: none, start the oldest
-- waiting miss of a thread, or end. idone, ddone: none or the thread whose
-- done event leaves on that port.
ruleset imiss : 0..4; dmiss : 0..4; walk : 0..3; idone : 0..2; ddone : 0..2 do
  rule "clock, double miss"
    scenario = double_miss
    & (walk = 3 -> walk_busy)
    & (walk >= 1 & walk <= 2 -> !walk_busy & exists i : store_index do oldest_waiting_miss(walk - 1, i) endexists)
    & (idone > 0 -> done_ready(idone - 1, iport))
    & (ddone > 0 -> done_ready(ddone - 1, dport))
  ==>
  var
    room     : buffer_level;
    i_in     : miss_input;
    d_in     : miss_input;
    i_taken  : boolean;
    i_link      : miss_link;
    walk_end    : boolean;
    start_found : boolean;
    start       : store_index;
  begin
    undefine i_in;
    undefine d_in;
    i_in.valid := imiss > 0;
    if i_in.valid then
      i_in.thread := (imiss - 1) / 2;
      i_in.page   := (imiss - 1) % 2;
    end;
    d_in.valid := dmiss > 0;
    if d_in.valid then
      d_in.thread := (dmiss - 1) / 2;
      d_in.page   := (dmiss - 1) % 2;
    end;
    walk_end := walk = 3;

    -- done events, at most one per port
    if idone > 0 then
      retire_head(idone - 1, iport);
    end;
    if ddone > 0 then
      retire_head(ddone - 1, dport);
    end;

    -- walk end: flags to every linked miss
    if walk_end then
      set_links(linked, completed, walk_page);
      walk_busy := false;
      undefine walk_page;
    end;

    -- room counts the entry that drains into the store at this edge
    room := BUFFER_DEPTH - buffer_count;
    if buffer_count > 0 then
      room := room + 1;
    end;

    -- store write port: oldest buffered miss
    if buffer_count > 0 then
      assert store[buffer[0].thread].count < STORE_DEPTH "miss queue overflow";
      store[buffer[0].thread].entry[store[buffer[0].thread].count] := buffer[0].miss;
      store[buffer[0].thread].count := store[buffer[0].thread].count + 1;
      for b : buffer_index do
        if b < buffer_count - 1 then
          buffer[b] := buffer[b+1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    end;

    -- record: instruction miss first, then the data miss
    i_taken := false;
    undefine i_link;
    if i_in.valid then
      if room > 0 & recorded(i_in.thread) < STORE_DEPTH then
        i_taken := true;
        room := room - 1;
        if walk_busy & !walk_end & walk_page = i_in.page then
          i_link := linked;
        else
          i_link := waiting;
        end;
        push_buffer(i_in.thread, iport, i_in.page, i_link);
      end;
    end;
    if d_in.valid then
      if room > 0 & recorded(d_in.thread) < STORE_DEPTH then
        if walk_busy & !walk_end & walk_page = d_in.page then
          push_buffer(d_in.thread, dport, d_in.page, linked);
        elsif i_taken & i_in.page = d_in.page then
          if i_link = waiting then
            push_buffer(d_in.thread, dport, d_in.page, follows);
          else
            push_buffer(d_in.thread, dport, d_in.page, i_link);
          end;
        else
          push_buffer(d_in.thread, dport, d_in.page, waiting);
        end;
      end;
    end;

    -- walk start from the store; misses that follow it join
    if walk = 1 | walk = 2 then
      start_found := false;
      for i : store_index do
        if !start_found & oldest_waiting_miss(walk - 1, i) then
          start_found := true;
          start := i;
        end;
      end;
      walk_busy := true;
      walk_page := store[walk - 1].entry[start].page;
      store[walk - 1].entry[start].link := linked;
      set_links(follows, linked, walk_page);
    end;
  end;
end;

startstate "double miss"
begin
  undefine tlb;
  undefine pointer;
  undefine lookup;
  undefine ready;
  undefine fill_buffer;
  undefine fill_count;
  undefine fill_write;
  undefine slot;
  undefine demap;

  scenario := double_miss;
  undefine buffer;
  buffer_count := 0;
  for t : thread_id do
    undefine store[t];
    store[t].count := 0;
    misses_out[t] := 0;
  end;
  walk_busy := false;
  undefine walk_page;
end;

invariant "every recorded miss is held until its done event"
  scenario = double_miss ->
  forall t : thread_id do
    misses_out[t] = recorded(t) & recorded(t) <= STORE_DEPTH
  endforall;

invariant "a miss linked to a walk has that walk"
  scenario = double_miss ->
  (((exists t : thread_id do exists i : store_index do
       i < store[t].count & store[t].entry[i].link = linked endexists endexists)
    | (exists b : buffer_index do b < buffer_count & buffer[b].miss.link = linked endexists))
   -> walk_busy);

liveness "every recorded miss gets its done event"
  scenario = double_miss -> (forall t : thread_id do misses_out[t] = 0 endforall);
