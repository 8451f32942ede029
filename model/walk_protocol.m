-- ---------------------------------------------------------------------------
-- walk_protocol.m  Walk, merge, demap, fill and retire rules
-- ---------------------------------------------------------------------------

-- Each rule is one transfer or one internal step, taken atomically. Two walk
-- slots serve three threads of one context. Threads 0 and 1 hold up to two
-- misses each and thread 2 one, which is the smallest size at which a walk
-- can hold misses of two threads that wait behind their own unstarted
-- misses. Threads 0 and 2 look up on the instruction port and thread 1 on
-- the data port, so a walk joined by threads 0 and 1 fills both TLBs. Both
-- pages lie in one 256 MB region, so a page demap must cancel walks of
-- either page.

-- A walk reads one bucket in two beats, and its result is a hit on an 8 KB
-- page, a hit on a larger page (whose piece a demap of the other page also
-- removes) or a fault. Further probes repeat the same request and beats on
-- the same id.

-- A waiting miss takes its page only when it joins or starts a walk. It can
-- take any page that has no walk in flight, which covers every page it
-- could have been recorded with.

-- TLB contents are not kept and every lookup may miss. Because the sweep is
-- one step here, a lookup after a demap can hit a removed translation only if
-- that translation is written after the sweep, and that write is the error.

-- Left out to stay within five minutes: three or four misses per thread, a
-- second context (covered by the lookup pipeline model), disabling a table
-- while walks run, and the BIST drain, whose completion is the liveness
-- property below with lookups, demaps and table writes stopped.

const
  SLOT_COUNT   : 2;
  THREAD_COUNT : 3;
  QUEUE_DEPTH  : 2;
  CTX_COUNT    : 1;
  PAGE_COUNT   : 2;
  BEAT_COUNT   : 2;

type
  slot_id     : scalarset(SLOT_COUNT);
  page_id     : scalarset(PAGE_COUNT);
  port_id     : enum { iport, dport };
  thread_id   : 0..THREAD_COUNT-1;
  ctx_id      : 0..CTX_COUNT-1;
  queue_index : 0..QUEUE_DEPTH-1;
  queue_count : 0..QUEUE_DEPTH;
  beat_count  : 0..BEAT_COUNT;
  outcome     : enum { hit_small, hit_large, fault };

  -- Miss queue in record order, oldest at entry 0. A completed miss has its
  -- done event due, with fault or not, which no property reads.
  miss_state : enum { waiting, linked, filling, completed };
  miss : record
    state : miss_state;
    slot  : slot_id;
  end;
  miss_queue : record
    count : queue_count;
    entry : array [queue_index] of miss;
  end;

  -- Walk slots
  walk_state : enum { idle, reading, holding };
  walk : record
    state        : walk_state;
    ctx          : ctx_id;
    page         : page_id;
    beats        : beat_count;
    result       : outcome;
    cancel       : boolean;
    no_cache     : boolean;
    stale_own    : boolean;  -- ghost, pending demap covers the page
    stale_other  : boolean;  -- ghost, pending demap covers the other page
    gone_own     : boolean;  -- ghost, swept demap covered the page
    gone_other   : boolean;  -- ghost, swept demap covered the other page
    bucket_stale : boolean;  -- ghost
  end;

  -- Fill buffer, written to the TLB of each port that has a linked miss
  fill : record
    valid : boolean;
    ctx   : ctx_id;
    page  : page_id;
    large : boolean;
    port  : array [port_id] of boolean;
    stale : boolean;  -- ghost, pending demap covers it
    gone  : boolean;  -- ghost, swept demap covered it
  end;

  demap_kind  : enum { by_page, by_context };
  demap_state : enum { demap_idle, demap_pending };

var
  queue       : array [thread_id] of miss_queue;
  slot        : array [slot_id] of walk;
  l2_pending  : array [slot_id] of beat_count;
  fill_buffer : fill;
  cache_valid : boolean;
  cache_stale : boolean;  -- ghost
  enabled     : boolean;
  demap       : demap_state;
  demap_type  : demap_kind;
  demap_ctx   : ctx_id;
  demap_page  : page_id;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

-- Thread 2 holds one miss at a time, which is enough to start the walks
-- that the other two threads join.
function depth_of(t : thread_id) : queue_count;
begin
  if t = 2 then
    return 1;
  end;
  return QUEUE_DEPTH;
end;

function port_of(t : thread_id) : port_id;
begin
  if t = 1 then
    return dport;
  end;
  return iport;
end;

function joinable(s : slot_id; c : ctx_id; p : page_id) : boolean;
begin
  return slot[s].state != idle & !slot[s].cancel & slot[s].ctx = c & slot[s].page = p;
end;

function join_target_exists(c : ctx_id; p : page_id) : boolean;
begin
  return exists s : slot_id do joinable(s, c, p) endexists;
end;

function oldest_waiting(t : thread_id; i : queue_index) : boolean;
begin
  return forall j : queue_index do j < i -> queue[t].entry[j].state != waiting endforall;
end;

-- Demap coverage of a translation of the given context, page and size
function covers(c : ctx_id; p : page_id; large : boolean) : boolean;
begin
  if demap_ctx != c then
    return false;
  end;
  return demap_type = by_context | large | demap_page = p;
end;

function quiescent() : boolean;
begin
  return (forall t : thread_id do queue[t].count = 0 endforall)
       & (forall s : slot_id do slot[s].state = idle & l2_pending[s] = 0 endforall)
       & !fill_buffer.valid
       & demap = demap_idle;
end;

procedure clear_slot(s : slot_id);
begin
  undefine slot[s];
  slot[s].state := idle;
end;

procedure clear_fill();
begin
  undefine fill_buffer;
  fill_buffer.valid := false;
end;

procedure clear_walk_cache();
begin
  cache_valid := false;
  undefine cache_stale;
end;

-- A bucket whose L2 read was requested before a demap or a table write must
-- not be cached after it, so every slot between request and compare is marked.
procedure block_buckets_in_flight();
begin
  for s : slot_id do
    if slot[s].state = reading then
      slot[s].no_cache := true;
      slot[s].bucket_stale := true;
    end;
  end;
end;

procedure complete_miss(t : thread_id; i : queue_index);
begin
  undefine queue[t].entry[i];
  queue[t].entry[i].state := completed;
end;

procedure link_miss(t : thread_id; i : queue_index; c : ctx_id; p : page_id);
begin
  for s : slot_id do
    if queue[t].entry[i].state = waiting then
      if joinable(s, c, p) then
        queue[t].entry[i].state := linked;
        queue[t].entry[i].slot  := s;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Retire: done events leave in the step that completes the oldest miss
-- ---------------------------------------------------------------------------

function retire_allowed(t : thread_id; i : queue_index) : boolean;
begin
  return i = 0;
end;

procedure retire_completed();
var
  found : boolean;
  k     : queue_index;
begin
  for t : thread_id do
    for pass : queue_index do
      found := false;
      for i : queue_index do
        if !found & i < queue[t].count then
          if queue[t].entry[i].state = completed & retire_allowed(t, i) then
            found := true;
            k := i;
          end;
        end;
      end;

      if found then
        assert k = 0 "done event ahead of an older miss of the thread";
        for j : queue_index do
          if j >= k & j < queue[t].count - 1 then
            queue[t].entry[j] := queue[t].entry[j+1];
          end;
        end;
        queue[t].count := queue[t].count - 1;
        undefine queue[t].entry[queue[t].count];
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Walk end: flags to every linked miss, translation to the fill buffer
-- ---------------------------------------------------------------------------

procedure end_walk(s : slot_id; result : outcome);
var
  hit   : boolean;
  large : boolean;
begin
  hit   := result != fault;
  large := result = hit_large;

  if hit & !slot[s].cancel then
    assert !fill_buffer.valid "fill buffer still in use";
    fill_buffer.valid := true;
    fill_buffer.ctx   := slot[s].ctx;
    fill_buffer.page  := slot[s].page;
    fill_buffer.large := large;
    for q : port_id do
      fill_buffer.port[q] := false;
    end;
    fill_buffer.stale := slot[s].stale_own | (large & slot[s].stale_other);
    fill_buffer.gone  := slot[s].gone_own | (large & slot[s].gone_other);
  end;

  for t : thread_id do
    for i : queue_index do
      if i < queue[t].count then
        if queue[t].entry[i].state = linked then
          if queue[t].entry[i].slot = s then
            if slot[s].cancel | !hit then
              complete_miss(t, i);
            else
              queue[t].entry[i].state := filling;
              undefine queue[t].entry[i].slot;
              fill_buffer.port[port_of(t)] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  if hit & !slot[s].cancel then
    assert exists q : port_id do fill_buffer.port[q] endexists "walk ended with no linked miss";
  end;
  clear_slot(s);
  retire_completed();
end;

procedure finish_walk(s : slot_id; result : outcome);
begin
  if result != fault & !slot[s].cancel & fill_buffer.valid then
    slot[s].state  := holding;
    slot[s].result := result;
    undefine slot[s].beats;
    undefine slot[s].no_cache;
    undefine slot[s].bucket_stale;
  else
    end_walk(s, result);
  end;
end;

-- ---------------------------------------------------------------------------
-- Demap acceptance: ghost marks, cancel, walk cache flush
-- ---------------------------------------------------------------------------

procedure accept_demap();
var
  c : ctx_id;
begin
  demap := demap_pending;
  c := demap_ctx;

  -- ghost: every copy that this demap removes
  if fill_buffer.valid then
    if covers(fill_buffer.ctx, fill_buffer.page, fill_buffer.large) then
      fill_buffer.stale := true;
    end;
  end;
  for s : slot_id do
    if slot[s].state != idle & !slot[s].cancel then
      if slot[s].ctx = c then
        if demap_type = by_context then
          slot[s].stale_own := true;
        elsif demap_page = slot[s].page then
          slot[s].stale_own := true;
        else
          slot[s].stale_other := true;
        end;
      end;
    end;
  end;
  if cache_valid then
    cache_stale := true;
  end;

  -- cancel walks in flight of the context and region, filled or not
  for s : slot_id do
    if slot[s].state != idle then
      if slot[s].ctx = c then
        slot[s].cancel := true;
        undefine slot[s].stale_own;
        undefine slot[s].stale_other;
        undefine slot[s].gone_own;
        undefine slot[s].gone_other;
      end;
    end;
  end;
  if fill_buffer.valid then
    if fill_buffer.ctx = c then
      for t : thread_id do
        for i : queue_index do
          if i < queue[t].count then
            if queue[t].entry[i].state = filling then
              complete_miss(t, i);
            end;
          end;
        end;
      end;
      clear_fill();
    end;
  end;

  clear_walk_cache();
  block_buckets_in_flight();
  retire_completed();

  -- The sweep needs no more than the ghost marks above
  undefine demap_type;
  undefine demap_ctx;
  undefine demap_page;
end;

-- ---------------------------------------------------------------------------
-- Start state: after core reset, tables disabled
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for t : thread_id do
    undefine queue[t];
    queue[t].count := 0;
  end;
  for s : slot_id do
    clear_slot(s);
    l2_pending[s] := 0;
  end;
  clear_fill();
  clear_walk_cache();
  enabled := false;
  demap := demap_idle;
  undefine demap_type;
  undefine demap_ctx;
  undefine demap_page;
end;

-- ---------------------------------------------------------------------------
-- Lookup miss: recorded and joined to a matching walk (retry when full)
-- ---------------------------------------------------------------------------

ruleset t : thread_id; c : ctx_id; p : page_id do
  rule "lookup miss"
    demap = demap_idle & queue[t].count < depth_of(t)
  ==>
  var
    i : queue_index;
  begin
    i := queue[t].count;
    queue[t].count := queue[t].count + 1;
    queue[t].entry[i].state := waiting;
    link_miss(t, i, c, p);
  end;
end;

-- ---------------------------------------------------------------------------
-- Walk start: oldest unstarted miss of a thread joins, starts, or faults
-- ---------------------------------------------------------------------------

function may_start(t : thread_id; i : queue_index) : boolean;
begin
  return i < queue[t].count & queue[t].entry[i].state = waiting & oldest_waiting(t, i);
end;

ruleset t : thread_id; i : queue_index; c : ctx_id; p : page_id do
  rule "join at start"
    may_start(t, i) & join_target_exists(c, p)
  ==>
  begin
    link_miss(t, i, c, p);
  end;
end;

ruleset t : thread_id; i : queue_index do
  rule "fault without table"
    may_start(t, i) & !enabled
  ==>
  begin
    complete_miss(t, i);
    retire_completed();
  end;
end;

-- The first probe is issued in the step that starts the walk
ruleset t : thread_id; i : queue_index; s : slot_id; c : ctx_id; p : page_id do
  rule "walk start"
    may_start(t, i)
    & enabled
    & slot[s].state = idle
    & !join_target_exists(c, p)
  ==>
  begin
    assert l2_pending[s] = 0 "second L2 request on one id";
    slot[s].state        := reading;
    slot[s].ctx          := c;
    slot[s].page         := p;
    slot[s].beats        := 0;
    slot[s].cancel       := false;
    slot[s].no_cache     := false;
    slot[s].stale_own    := false;
    slot[s].stale_other  := false;
    slot[s].gone_own     := false;
    slot[s].gone_other   := false;
    slot[s].bucket_stale := false;
    l2_pending[s]        := BEAT_COUNT;
    queue[t].entry[i].state := linked;
    queue[t].entry[i].slot  := s;
  end;
end;

-- A bucket in the walk cache is used only when it holds a match
ruleset t : thread_id; i : queue_index; s : slot_id; c : ctx_id; p : page_id; result : outcome do
  rule "walk start, walk cache hit"
    may_start(t, i)
    & enabled
    & cache_valid
    & result != fault
    & slot[s].state = idle
    & !join_target_exists(c, p)
  ==>
  begin
    assert !cache_stale "walk cache read a bucket from before a demap";
    slot[s].state       := reading;
    slot[s].ctx         := c;
    slot[s].page        := p;
    slot[s].cancel      := false;
    slot[s].stale_own   := false;
    slot[s].stale_other := false;
    slot[s].gone_own    := false;
    slot[s].gone_other  := false;
    queue[t].entry[i].state := linked;
    queue[t].entry[i].slot  := s;
    finish_walk(s, result);
  end;
end;

-- ---------------------------------------------------------------------------
-- L2 response beats, in order per id, interleaved between ids. Beats are
-- never refused, so the bucket is compared and cached in the step of the
-- last beat, and a hit that finds the fill buffer in use waits in the slot.
-- ---------------------------------------------------------------------------

ruleset s : slot_id; result : outcome do
  rule "L2 beat"
    l2_pending[s] > 0 & (l2_pending[s] = 1 | result = fault)
  ==>
  begin
    assert slot[s].state = reading "beat for a slot that is not reading";
    l2_pending[s] := l2_pending[s] - 1;
    slot[s].beats := slot[s].beats + 1;

    if slot[s].beats = BEAT_COUNT then
      if !slot[s].no_cache then
        assert !slot[s].bucket_stale "bucket read before a demap written into the walk cache";
        cache_valid := true;
        cache_stale := false;
      end;
      finish_walk(s, result);
    end;
  end;
end;

ruleset s : slot_id do
  rule "walk end from hold"
    slot[s].state = holding & (slot[s].cancel | !fill_buffer.valid)
  ==>
  begin
    end_walk(s, slot[s].result);
  end;
end;

-- ---------------------------------------------------------------------------
-- Fill write, one port at a time
-- ---------------------------------------------------------------------------

ruleset q : port_id do
  rule "fill write"
    fill_buffer.valid & fill_buffer.port[q]
  ==>
  begin
    assert !fill_buffer.gone "translation removed by a demap written after its sweep";

    for t : thread_id do
      for i : queue_index do
        if i < queue[t].count then
          if queue[t].entry[i].state = filling then
            if port_of(t) = q then
              complete_miss(t, i);
            end;
          end;
        end;
      end;
    end;

    fill_buffer.port[q] := false;
    if forall r : port_id do !fill_buffer.port[r] endforall then
      clear_fill();
    end;
    retire_completed();
  end;
end;

-- ---------------------------------------------------------------------------
-- Demap: accept, then sweep once every uncancelled fill is written
-- ---------------------------------------------------------------------------

ruleset c : ctx_id; p : page_id do
  rule "page demap accept"
    demap = demap_idle
  ==>
  begin
    demap_type := by_page;
    demap_ctx  := c;
    demap_page := p;
    accept_demap();
  end;
end;

ruleset c : ctx_id do
  rule "context demap accept"
    demap = demap_idle
  ==>
  begin
    demap_type := by_context;
    demap_ctx  := c;
    undefine demap_page;
    accept_demap();
  end;
end;

rule "demap sweep"
  demap = demap_pending & !fill_buffer.valid
==>
begin
  for s : slot_id do
    if slot[s].state != idle & !slot[s].cancel then
      slot[s].gone_own    := slot[s].gone_own | slot[s].stale_own;
      slot[s].gone_other  := slot[s].gone_other | slot[s].stale_other;
      slot[s].stale_own   := false;
      slot[s].stale_other := false;
    end;
  end;
  if fill_buffer.valid then
    fill_buffer.gone  := fill_buffer.gone | fill_buffer.stale;
    fill_buffer.stale := false;
  end;
  demap := demap_idle;
end;

-- ---------------------------------------------------------------------------
-- Table configuration write
-- ---------------------------------------------------------------------------

rule "table write"
  true
==>
begin
  enabled := true;
  clear_walk_cache();
  block_buckets_in_flight();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "linked miss is served by its walk"
  forall t : thread_id do
    forall i : queue_index do
      (i < queue[t].count & queue[t].entry[i].state = linked)
      -> slot[queue[t].entry[i].slot].state != idle
    endforall
  endforall;

invariant "filling miss has its fill pending"
  forall t : thread_id do
    forall i : queue_index do
      (i < queue[t].count & queue[t].entry[i].state = filling)
      -> (fill_buffer.valid & fill_buffer.port[port_of(t)])
    endforall
  endforall;

invariant "one uncancelled walk per page"
  forall s0 : slot_id do
    forall s1 : slot_id do
      (s0 != s1 & slot[s0].state != idle & !slot[s0].cancel
       & slot[s1].state != idle & !slot[s1].cancel)
      -> !(slot[s0].ctx = slot[s1].ctx & slot[s0].page = slot[s1].page)
    endforall
  endforall;

invariant "walk cache holds no bucket from before a demap"
  cache_valid -> !cache_stale;

invariant "L2 id held by its slot"
  forall s : slot_id do
    l2_pending[s] > 0 -> (slot[s].state = reading & slot[s].beats + l2_pending[s] = BEAT_COUNT)
  endforall;

liveness "every miss retires and every walk ends"
  quiescent();
