Frevo-MMU Specification
=======================

Frevo-MMU is the memory management unit of one core of the server processor. It translates
the instruction and data virtual addresses of the core's eight threads through two
set-associative TLBs, walks per-thread hashed page tables in memory on a miss, and fills
the TLBs with what it finds. It is one flat block in ASAP7 with 17 SRAM macros and about
50,000 standard cells (estimate), clocked at 800 MHz.

What is seen at the ports and registers, including the page table formats, is specified in
the Frevo-MMU Interface. What the chip needs in order to place and connect the block is in
the Frevo-MMU Integration Notes.

1. Design
---------

1.1 Function and Data Flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup enters on the north edge (instruction) or the west edge (data) and reads the TLB
of its port. Three cycles later it is answered with a hit, a miss or a retry. A miss is
recorded in its thread's miss queue. If its context and 8 KB page match a walk in flight,
it joins that walk, and otherwise it waits for a free walk slot.

A walk slot reads the thread's table configuration, hashes the VA into the thread's table
for the first enabled page size, and reads the 64-byte bucket from the walk cache or, over
the south edge, from the L2. A matching entry ends the walk. The walk hands the
translation to the fill buffer and frees its slot, and the fill buffer writes the 8 KB
piece into each TLB that has a joined miss. The miss queue then gives each thread's done
events in request order.

The AHB-Lite slave on the east edge holds the table configuration and the BIST controls.
A demap from the load-store unit removes translations from both TLBs and cancels the fills
of matching walks. The BIST controller tests all 17 macros with a march algorithm on the
core clock.

1.2 Targets
~~~~~~~~~~~

The specification sets the following targets. Sections 10.3 and 12 to 15 derive the
sizes and margins that meet them.

.. table:: Targets

   ==================================  ===================================================
   Item                                Target
   ==================================  ===================================================
   Core clock                          800 MHz at SS, 0.63 V, 100 C, 5% OCV
   Lookup latency                      At most 5 cycles, registered VA to registered PA
   Tag path                            Tag read, four-way compare and hit in one cycle
   First-probe walk interval           At most 5.5 cycles, L2 line in 24 cycles
   BIST run                            At most 20,000 core cycles for all 17 macros
   Standard cells                      About 50,000 (estimate), ceiling 100,000
   Utilization and aspect              52% of the core, 1.6 times as wide as tall
   Static IR drop                      At most 3% of the supply on each rail
   SLVT cells                          At most 32% of the cells
   Signal layers                       M1 to M7, every third M7 track left to the core
   ==================================  ===================================================

1.3 Units
~~~~~~~~~

The RTL is SystemVerilog, one module per file. SRAMs, clock gates and synchronizers are
reached only through wrappers. The units and their instances are as follows.

.. table:: Units

   =========================  ================  ==================================================
   Module                     Instance          Contents
   =========================  ================  ==================================================
   ``frevo_mmu``              (top)             Wiring only
   ``mmu_lookup``             ``u_itlb``,       One lookup pipeline each (``WAYS`` = 2 for the
                              ``u_dtlb``        ITLB, 4 for the DTLB), valid bits and replacement
                                                pointers in flip-flops, fill and sweep access
   ``mmu_missq``              ``u_missq``       Miss write buffer, per-thread queues, join links,
                                                per-entry flags, in-order retirement, done events
   ``mmu_walker``             ``u_walker``      Walk slots, hash, probe sequence, entry compare,
                                                joins, cancel, fill buffer, L2 request and response
   ``mmu_walk_cache``         ``u_walk_cache``  64 direct-mapped buckets, tags and valid bits in
                                                flip-flops
   ``mmu_demap``              ``u_demap``       Demap acceptance, walk cancel, sweep control
   ``mmu_ahb``                ``u_ahb``         AHB-Lite slave, held low half, handshake to the
                                                core domain
   ``mmu_table_cfg``          ``u_table_cfg``   Table store, enable flip-flops, register access
   ``mmu_bist``               ``u_bist``        March controller, drain, per-macro result
   ``mmu_reset_sync``         ``u_core_reset``  Core reset synchronizer
   ``mmu_sram_*``             (in the units)    SRAM wrappers (128x64, 64x256) with BIST collar
                                                and clock gate
   ``mmu_regfile_*``          (in the units)    Register file wrappers (32x46, 64x64) with BIST
                                                collar and clock gates
   ``mmu_sync``               (in the units)    Two-flop synchronizer
   ``mmu_clock_gate``         (in wrappers)     Clock gate
   =========================  ================  ==================================================

2. Clocks, Resets and Modes
---------------------------

2.1 Clocks
~~~~~~~~~~

The block has two clocks, which are asynchronous to each other in functional operation.

.. table:: Clocks

   ==========  ===========  ===============  ===========================================
   Clock       Port         Period           Logic
   ==========  ===========  ===============  ===========================================
   Core        ``clk``      1.25 ns          Lookups, miss queue, walker, walk cache,
                                             demap, table configuration, BIST, the core
                                             side of the handshake, every macro port
   Fabric      ``hclk``     2.0 ns           AHB-Lite slave, held low half, the fabric
                                             side of the handshake
   ==========  ===========  ===============  ===========================================

Every macro port is clocked by ``clk``, including both ports of the three register files,
so the memory test runs every macro on the core clock without a clock multiplexer. Each
macro clock passes a clock gate (``ICGx1_ASAP7_75t_R`` in ``mmu_clock_gate``) that is
enabled only in cycles that access the macro, with ``scan_en`` on its test enable. The
flip-flops are not clock gated.

The macro clock pins are balanced to the median clock arrival of the flip-flops. An
earlier macro clock moves slack from the macro writes (setup) and the macro reads (hold)
to the macro reads (setup) and the macro writes (hold), one for one. On the routed block
of run clean-2, whose macros were clocked 45 ps after the median flip-flop at SS, the worst
macro read (the walk cache bucket into the walker) had 26.6 ps of setup slack, its write
159.9 ps, macro read hold at FF at least 177.8 ps and macro write hold 7.6 ps after hold
repair (report of ``flow/report_groups.tcl``). Balancing takes about 45 ps from the writes
and gives it to the reads, which then no longer bind. A further skew would only add read
slack that is not needed, and take hold margin from the writes. The clock gates are
therefore moved after the tree is built to the tree net whose arrival brings each macro to
the median flip-flop arrival.

The crossings between the domains are these:

- AHB accesses to core-domain state, by a request and an acknowledge that each pass a
  two-flop synchronizer (``mmu_sync``), with the address, write data and read data held
  stable in flip-flops from request to acknowledge (section 9.2)
- the core reset into the fabric domain, through a two-flop synchronizer, which ends an
  AHB access to core-domain state with ERROR
- ``rst_n`` into the core domain, through ``mmu_reset_sync``

In the ``func`` and ``mbist`` modes every path of a crossing, and the path from ``rst_n``,
is bounded to one core period (1.25 ns) and has no hold check. No other path crosses.

2.2 Resets
~~~~~~~~~~

Every flip-flop that needs a reset has a synchronous one, because no ASAP7 scan flip-flop
has an asynchronous reset. Synchronizer stages and data registers have none. The core
reset ``rst_n`` is asynchronous. It passes the two flip-flops of ``mmu_reset_sync``, and
the BIST controller registers the result, together with its own end-of-run clear, as the
reset of every core unit. The core domain therefore enters reset
at the third ``clk`` edge after ``rst_n`` falls and leaves it at the third edge after
``rst_n`` rises. The BIST controller itself takes the synchronizer output directly, so its
result and DONE survive the end-of-run clear. With ``test_mode`` high, ``mmu_reset_sync``
takes the reset straight from ``rst_n``, so that scan capture controls it.

The fabric reset ``hresetn`` is synchronous to ``hclk`` on both edges and is used
directly as the synchronous reset of the slave's fabric-side flip-flops. A transfer in the
first ``hclk`` cycle after it rises is therefore sampled. The handshake request and its
held data are the exception. They are reset only by the core reset, synchronized to
``hclk``, so that a fabric reset never cuts a transfer that the core domain has seen.

2.3 Reset in Mid-Traffic
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset acts on its own domain alone. The Frevo-MMU Interface, section 10, gives what is
seen at the ports. The internal state that each reset leaves is as follows.

.. table:: State after each reset

   ======================================  =========================  ======================
   State                                   Core reset                 Fabric reset
   ======================================  =========================  ======================
   TLB valid bits, replacement pointers    Cleared                    Unchanged
   TLB, walk cache and miss queue macros   Contents kept, unused      Unchanged
   Walk cache valid bits and tags          Valid bits cleared         Unchanged
   Miss write buffer, queues and flags     Cleared                    Unchanged
   Walk slots and fill buffer              Cleared                    Unchanged
   Demap unit and sweep                    Idle                       Unchanged
   Table store                             Contents kept              Unchanged
   Table enables                           Cleared                    Unchanged
   BIST controller, DONE, BIST_FAIL        Stopped, cleared           Unchanged
   Core side of the handshake              Idle                       Unchanged
   Handshake request and held data         Cleared                    Kept
   Slave state and held low half           Unchanged                  Idle, cleared
   ======================================  =========================  ======================

A core reset in mid-traffic drops the lookups in both pipelines and the misses that are
recorded, and none of those misses gets a done event. Walk slots are freed with their L2
requests outstanding. The L2 belongs to the core reset domain and returns nothing for
them, and a beat that arrives with no request outstanding for its id is ignored. A demap
sweep or a BIST run in progress is abandoned, which is safe because every valid bit and
every enable is cleared. An AHB access to core-domain state that is open, or that starts
while the core domain is in reset, ends with ERROR once the synchronized core reset reaches
the slave. The ready outputs are registers under the unit reset, so they rise at the edge
after the core domain leaves reset, and at the edge after ``bist_done`` rises at the end of
a BIST run (Frevo-MMU Interface, section 3.2). A miss then faults without an L2 request
until a table is enabled.

A fabric reset in mid-traffic returns the slave to idle, with ``hreadyout`` high and
``hresp`` OKAY, and clears the held low half. A handshake that is open completes in the
core domain, so a TABLE_HI write still commits and a BIST start still starts, and its
response is dropped when the acknowledge arrives. The first transfer after ``hresetn``
rises is sampled in its address phase, and its data phase holds ``hreadyout`` low until
the old handshake has ended. The core domain does not see the fabric reset.

2.4 Modes
~~~~~~~~~

The block is signed off in three modes. The static inputs are held by case analysis on
their ports.

.. table:: Modes

   ========  =========================  ==========================  ===============================
   Mode      Clocks                     Case analysis               Use
   ========  =========================  ==========================  ===============================
   func      ``clk`` 1.25 ns,           ``scan_en`` = 0,            Normal operation
             ``hclk`` 2.0 ns,           ``test_mode`` = 0
             asynchronous
   mbist     As func                    As func, and the collar     Memory test at speed
                                        select register's output
                                        at the BIST side
   shift     ``clk`` and ``hclk``       ``scan_en`` = 1,            Scan shift on 16 chains
             10 ns, timed together      ``test_mode`` = 1
   ========  =========================  ==========================  ===============================

The BIST controller and the collars are clocked by ``clk`` like the functional logic. In
``mbist`` the collar select register (``u_bist.b128_sel``) is held at the BIST side, so
that the macro pins are timed from the BIST's own registers. Its constraint must match
exactly one pin, and the mode's constraints stop with an error otherwise, so that a renamed
register cannot leave the mode timed as ``func``. In ``shift`` both clocks come
from the tester at 100 MHz and are timed as related clocks.

The scan chains are inserted by the flow. There are 16, balanced within 10 flip-flops. A
chain that passes from ``hclk`` flip-flops to ``clk`` flip-flops does so through a lockup
latch (``DLLx1``), and no chain ends on the first stage of a synchronizer.

3. Lookup Pipeline
------------------

3.1 Lookup
~~~~~~~~~~

Each port has its own pipeline (``u_itlb``, ``u_dtlb``) with the same stages. Cycle numbers
count ``clk`` edges from the edge that accepts the lookup.

.. table:: Lookup pipeline

   ========  ===============================================================================
   Edge      Action
   ========  ===============================================================================
   0         The request is accepted into the port register. VA[19:13] is loaded into the
             set register, which drives the collar multiplexers of every tag and data macro
             of the TLB.
   1         Every tag and data macro of the TLB reads the set. The valid bits and the
             replacement pointer of the set are sampled at the same edge.
   1 to 2    Each way compares VA[47:20] and the context with its tag word and ANDs its
             valid bit. The hit, the way vector and the data words land in flip-flops at
             edge 2.
   2 to 3    The data word of the hit way is selected and the PA is formed from its
             PA[39:13] and VA[12:0]. On a miss the record is offered to the miss queue,
             which answers in the same cycle.
   3         The response register holds ``rsp_valid``, status, thread, PA and attributes.
   ========  ===============================================================================

The latency is three cycles, which leaves two of the five that the specification allows
for a stage that timing closure may need. The valid bits are sampled at the edge that reads
the macros. Sampled a cycle later, a fill into an invalid way between the read and the
compare could make the old tag of that way hit.

A lookup gets retry when its macro read (edge 1) falls at an edge at which a fill or a
sweep access takes the macros, or when it misses and the miss queue has no room (section
5.1). Every accepted lookup gets exactly one response, in order.

3.2 Ready
~~~~~~~~~

``req_ready`` is a registered output. It is reset by the unit reset, and otherwise it
loads the inverse of a block signal from the demap unit at every edge. The block signal is
high from the cycle that ends at the edge accepting a demap until the demap unit returns to
idle after the sweep, and while the BIST controller drains the block and runs. Ready
therefore falls at the edge that accepts a demap, so a lookup accepted at the same edge is
ordered before it. The edges at the ports are given in the Frevo-MMU Interface, section
3.2.

3.3 Fill
~~~~~~~~

A fill from the fill buffer takes the TLB's macros at two edges with a free edge between
them. A fill accepted at edge F loads its set into the access registers, and every tag
macro reads the set at edge F+1, where the valid bits and the round-robin pointer of the
set are sampled. In the cycle after the read, the tag words are compared with the fill's
context and VA, and the way is chosen by the rules of the Frevo-MMU Interface, section 8.5
(the way of an entry with the same context and VA, else the lowest-numbered invalid way,
else the way of the round-robin pointer, which then advances). The write of the tag and
data words of that way is loaded into the access registers at edge F+2 and takes the
macros at edge F+3, where the valid bit is set and ``fill_done`` is loaded with the fill's
tag.

Lookups accepted at edges F and F+2 get retry. A lookup accepted at edge F+1 reads the
macros at edge F+2, between the fill's read and write, and samples the tags and valid bits
of that edge, so it sees the TLB as it was before the fill. ``fill_ready`` is low in the
three cycles from edge F, so a TLB takes at most one fill every four cycles, and with
fills back to back the macros are taken at every second edge.

At the sustained walk rate of section 13, a TLB that is filled by every walk loses two of
every five access cycles to fills (estimate), and lookups in those cycles get retry.

3.4 Sweep
~~~~~~~~~

A demap sweep reads one set per cycle in every tag macro of the TLB, 128 sets in all. Each
way compares its tag word with the demap and clears its valid bit on a match. The macros
are not written. A context demap matches every entry of the context. A page demap matches
an entry whose context is equal and whose VA[47:13], formed from the tag's VA[47:20] and
the set number, agrees with the demap's VA above the entry's original page size.

4. Translation Storage
----------------------

4.1 Macros
~~~~~~~~~~

The 17 macros are the following. All are clocked by ``clk`` through a clock gate and carry
a BIST collar. The macro numbers are the bits of BIST_FAIL (Frevo-MMU Interface, section
7.1).

.. table:: Macros

   ====================  =======================  =====  =====================================  =======
   Instances             Master                   Count  Organization                           Bits
   ====================  =======================  =====  =====================================  =======
   DTLB tag              ``fakeram7_128x64``      4      One way each, 128 sets                 0-3
   DTLB data             ``fakeram7_128x64``      4      One way each, 128 sets                 4-7
   ITLB tag              ``fakeram7_128x64``      2      One way each, 128 sets                 8-9
   ITLB data             ``fakeram7_128x64``      2      One way each, 128 sets                 10-11
   Walk cache            ``fakeram7_64x256``      2      Bucket halves, 64 buckets              12-13
   Miss queue            ``fakeregfile_32x46``    2      Word halves, 8 threads by 4 entries    14-15
   Table configuration   ``fakeregfile_64x64``    1      32 words used, 8 threads by 4 sizes    16
   ====================  =======================  =====  =====================================  =======

Read data leave a macro after the clock edge that reads it, so in RTL terms its output is a
register. The kit's views of these macros are typical only.

4.2 TLB Words
~~~~~~~~~~~~~

TLB entries hold 8 KB pieces. A larger page is filled as the 8 KB piece that holds the
missing address, and its original page size is kept in the tag word for demap. Entries are
tagged by context and VA, not by thread. The tag word has the following fields.

.. table:: TLB tag word

   ========  ====================================================
   Bits      Field
   ========  ====================================================
   27:0      VA[47:20]
   43:28     Context
   45:44     Original page size (0 8 KB, 1 64 KB, 2 4 MB, 3 256 MB)
   63:46     Zero
   ========  ====================================================

The data word has the following fields.

.. table:: TLB data word

   ========  ====================================================
   Bits      Field
   ========  ====================================================
   26:0      PA[39:13] of the 8 KB piece
   34:27     Attributes
   63:35     Zero
   ========  ====================================================

The valid bits (128 sets by ``WAYS``) and the round-robin pointers (one per set) are
flip-flops in ``mmu_lookup``.

4.3 Walk Cache Words
~~~~~~~~~~~~~~~~~~~~

Walk cache word i of the low macro holds entries 0 and 1 of the bucket cached at index i,
and the same word of the high macro holds entries 2 and 3. Entry 0 or 2 is in bits 127:0
and entry 1 or 3 in bits 255:128, each in the page table entry format of the Frevo-MMU
Interface, section 8.3.

4.4 Miss Queue and Table Configuration Words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss queue store is one 32 by 92-bit store split over the two register files. Row
``tid`` x 4 + ``entry`` holds one recorded miss. The word format is given in section 5.2.

The table store holds configuration word n (``tid`` x 4 + page size) at address n, in the
format of the Frevo-MMU Interface, section 8.1. Addresses 32 to 63 are not used. Bit 63 of
a stored word is not read, since the enable flip-flops stand for it.

5. Miss Queue
-------------

5.1 Organization
~~~~~~~~~~~~~~~~

Each thread has four entries. A two-entry flip-flop buffer sits ahead of the store's one
write port and can take a miss from each port in the same cycle, the instruction miss
first. A miss is accepted when its thread holds fewer than four misses, counting those in
the buffer, and the buffer has room. If only one of two same-cycle misses fits, the data
miss gets retry. Two misses of the same cycle are compared with each other, and with the
same context and page the data miss joins the walk of the instruction miss.

A recorded miss is compared with every walk in flight. If the context and VA[47:13] match,
it is linked to that walk's slot. Otherwise it waits to be given a slot of its own. A miss
that arrives in the cycle in which its matching walk ends does not join, and is walked on
its own later.

Each entry carries flags in flip-flops (recorded, port, linked slot, done, fault and
cancel), and the walk writes done, fault and cancel when it ends. A thread's misses
retire in the order in which they were recorded, over both ports together. The oldest miss of a
thread retires when its flags say that the walk has ended and either the walk faulted, it
was cancelled, or its fill into that port's TLB has been reported by ``fill_done``. Each
port gives at most one done event per cycle. The order between threads is free.

5.2 Miss Queue Word
~~~~~~~~~~~~~~~~~~~

Entry e of the miss queue store belongs to thread e/4 (integer part) and holds the VA and
context of one recorded miss. The port, the link and the result of an entry are flags in
flip-flops, so that a walk can write them in the cycle in which it ends. The 92-bit word is
split over the two register files as the following table shows.

.. table:: Miss queue word

   ================  =======  ============================================
   Store             Bits     Field
   ================  =======  ============================================
   ``u_store_low``   34:0     VA[47:13]
   ``u_store_low``   45:35    zero
   ``u_store_high``  15:0     Context
   ``u_store_high``  45:16    zero
   ================  =======  ============================================

6. Walker
---------

6.1 Walk Slots
~~~~~~~~~~~~~~

The walker has ``WALK_SLOTS`` slots, 6 in this design (4 to 8 are allowed). Section 13
shows that 6 is the fewest that meet the walk interval goal. A free slot is given to a
recorded miss that is not linked to a walk. A slot holds the thread, context, VA[47:13],
current page size, bucket address, beat count, the first matching entry found, and a flag
that permits the bucket to be written into the walk cache. Its slot number is the
``l2_req_id`` of its L2 request.

6.2 Probe Sequence
~~~~~~~~~~~~~~~~~~

A walk probes the enabled page sizes of its thread in the order 8 KB, 64 KB, 4 MB,
256 MB. A thread with no enabled size faults at once, without an L2 request. Each probe
goes through the following steps.

1. The table word of the thread and page size is read from the table store.
2. The bucket index H is computed from the page number and the context, and the bucket
   address is (BASE + H) x 64, as the Frevo-MMU Interface, section 8.2, states.
3. The walk cache tag at the bucket's index is compared with the bucket address.
4. On a tag hit the bucket is read from the walk cache and its four entries are compared
   in one cycle. If one matches, the probe ends. If none does, or on a tag miss, the
   bucket is requested from the L2.
5. The L2 returns the bucket as four beats, one entry each. One entry comparator serves
   every slot, since at most one beat arrives per cycle, and it compares the beat with the
   walk of the slot named by ``l2_rsp_id``. The slot keeps the first matching entry.

An entry matches when its V bit is set, its SIZE is the probe's page size, its CTX is the
walk's context, and its VA agrees with the walk's VA above the page size. A probe without a
matching entry moves on to the next enabled size, and the last one ends the walk with a
fault.

6.3 Walk End
~~~~~~~~~~~~

A walk ends when its result is known, one cycle after the last beat or after the walk
cache read. In that cycle it writes done, fault and cancel into the flags of every miss
linked to its slot, hands a found translation to the fill buffer, and frees the slot. Joins
to it close in the same cycle. A miss that waits behind another miss of its own thread
therefore never holds a slot, and no slot waits for a retirement.

The translation handed to the fill buffer is the 8 KB piece that holds the missing
address. Its PA[39:13] is the entry's PA above the page size followed by the walk's
VA[S-1:13], and it keeps the entry's page size and attributes.

6.4 Fill Buffer
~~~~~~~~~~~~~~~

The fill buffer holds up to ``WALK_SLOTS`` translations, each with a mask of the ports
whose misses joined the walk and a three-bit tag. It offers each translation to the TLB of
every port in its mask, and an entry is freed when every fill it needs has been reported
by ``fill_done`` or it has been cancelled. A walk that ends with a hit while the fill
buffer is full keeps its slot until an entry is free.

6.5 Cancel
~~~~~~~~~~

A page demap cancels every walk whose context equals the demap's and whose VA[47:28]
equals the demap's, because the page size is unknown until the walk ends. A context demap
cancels every walk of the context. The compare covers the walk slots and the fill buffer.
A cancelled walk in a slot runs to its end but fills nothing, and its misses get done
events with ``done_fault`` = 0. In the fill buffer, a matching fill that has not been sent
to its TLB is dropped, and the misses waiting for it get done events with
``done_fault`` = 0. A fill that has been sent is no longer cancelled. It is written, and
the sweep removes it if the demap covers it (section 8), so a walk of another page in the
same 256 MB region can still fill. The fills of one walk into the two TLBs are sent, and
therefore dropped or written, independently.

7. Walk Cache
-------------

The walk cache holds 64 recent buckets, direct-mapped by physical bucket address. The
index is bucket address bits 11:6 and the tag is bits 39:12. The 64 tags and valid bits are
flip-flops, and the buckets are in the two ``fakeram7_64x256`` macros (section 4.3).

A bucket read from the L2 is written in two halves as its beats arrive, entries 0 and 1
into the low macro and then entries 2 and 3 into the high macro. Writing the low half
clears the valid bit of the index, and writing the high half sets it with the new tag, so
a valid tag always covers both halves of the same bucket. A write that is pending at an
index blocks hits on that index, so a read never returns a bucket other than the one whose
tag hit. An assertion in the walk cache checks that the data read belong to the tag that
hit.

A cached bucket is used only when it holds a matching entry. Otherwise the bucket is read
from the L2 and the cached copy is replaced, so that an entry written into memory after a
fault is found by the next walk.

Every demap and every committed TABLE_HI write clears every valid bit and withdraws the
write permission of every busy slot. A slot regains it only when it loads its next L2
request, so no bucket read before the demap or the write is written into the walk cache
after it. The Frevo-MMU Interface, section 8.4, gives the cycle from which a bucket counts
as read. The walk cache changes only the L2 traffic, never the translation.

8. Demap
--------

``u_demap`` accepts a demap when ``ls_demap_valid`` and ``ls_demap_ready`` are high. A
demap accepted at edge T then goes through the following steps, of which steps 2 to 5 take
at least one cycle each.

1. The acceptance raises the block signal in the cycle that ends at edge T, so both lookup
   ports and the demap port show ready low from edge T.
2. In the cycle that starts at edge T every walk in a slot and every fill in the fill
   buffer is compared with the demap (section 6.5). Matching walks are marked cancelled in
   their slots, and matching fills that have not been sent are dropped. The walk cache is
   emptied and the walk cache write permissions are withdrawn (section 7). No fill is sent
   to a TLB in this cycle.
3. The unit waits until every fill that was in the fill buffer at the compare and was not
   cancelled has been written and reported by ``fill_done``.
4. The unit stops sending fills and waits until every fill sent to a TLB since the compare
   has been written. Fills not yet sent wait until the sweep is over.
5. The unit raises ``sweep_start`` for one cycle, and both TLBs are swept together, one set
   per cycle (section 3.4). On an idle block set 0 is loaded into the access registers at
   edge T+4 and set 127 at edge T+131, and the valid bits of set 127 are cleared at edge
   T+134.
6. The unit returns to idle at the edge after the last clear, the block signal falls, and
   ready rises at the next edge, edge T+136 on an idle block. Each fill that steps 3 and 4
   wait for delays this by the time taken to write it.

Between acceptance and the sweep the macros are taken only by fills and by a lookup
accepted at edge T, which reads at edge T+1 and is answered from the TLB as it stood. A
demap in progress when a BIST run starts is finished before the drain completes.

9. AHB Slave and Table Configuration
------------------------------------

9.1 Register Access
~~~~~~~~~~~~~~~~~~~

``u_ahb`` decodes transfers as the Frevo-MMU Interface, section 6, states. A TABLE_LO
write is held in the fabric domain with its word index n and a valid flag, and completes
there with no wait state. Every other access that reaches core-domain state goes through
the handshake.

A TABLE_HI write whose n matches the held low half sends the whole 64-bit word to the core
domain. ``u_table_cfg`` writes it into the table store, sets or clears the enable of that
thread and page size from bit 63, pulses ``flush`` to empty the walk cache, and only then
acknowledges. A walk therefore reads either the whole old word or the whole new word. A
TABLE_HI write without a matching held low half gets ERROR in the fabric domain and
changes nothing.

The walker and the AHB side share the table store. A walker read waits while an AHB read
uses the read port, and an AHB write uses the write port. A read of a word written in the
same cycle returns the old word, so the order of a walk and an AHB access in one cycle is
free and each sees a whole word.

9.2 Handshake
~~~~~~~~~~~~~

For an access to core-domain state the slave loads the address and data into holding
flip-flops and raises its request, which passes a two-flop synchronizer into the core
domain. The core side performs the access and returns the read data and the ERROR flag in
holding flip-flops with its acknowledge, which passes a two-flop synchronizer back. The
slave holds ``hreadyout`` low until then. The held values do not change while the request
is open, so they cross without synchronizers.

The access ends with ERROR when the synchronized core reset is seen at any time during the
handshake, and for a TABLE_HI write or a TABLE read during a BIST run. A fabric reset does
not clear the request or its held data (section 2.2), and a new core access waits until
the old handshake has ended.

10. BIST
--------

10.1 Algorithm
~~~~~~~~~~~~~~

The controller runs March C- with a solid and a checkerboard background, one operation
per cycle on each macro. Its elements are the following, where 0 is the background
pattern and 1 its inverse.

.. table:: March C- elements

   =======  ===========  ==============  ==========
   Element  Address      Operations      Per word
   =======  ===========  ==============  ==========
   M0       Either       w0              1
   M1       Up           r0, w1          2
   M2       Up           r1, w0          2
   M3       Down         r0, w1          2
   M4       Down         r1, w0          2
   M5       Either       r0              1
   =======  ===========  ==============  ==========

One background therefore takes 10N operations on a macro of N words. Data bit j of a
write, and of the expected data of a read, is ``invert`` XOR (``checker`` AND (j[0] XOR
address[0])), so the checkerboard alternates along a word and from word to word.

The collar at each macro multiplexes enable, write enable, address and data from the
controller, registers the pattern of every read, compares the read data in the next cycle
and sets a sticky fail flip-flop for the macro. A register file is written on its write
port and read on its read port.

10.2 Run
~~~~~~~~

A run is started by a rising edge of ``bist_start`` or by a write of BIST_CTRL bit 0. A
start during a run is ignored and changes nothing, so the fail flags already set in the
collars are kept. The block first drains. Lookup and demap ready go low, a demap in
progress finishes, every recorded miss is walked and gets its done event, and every L2
response is received. The collars take the macros once every unit has been idle for four
cycles in a row, and the four geometries run at once. The fail flags are cleared at the
start and by the end-of-run clear. When the last read has been compared, the controller
pulses the reset of every core unit, raises ``bist_done`` and leaves the result in
BIST_FAIL. The block is then in the state that follows a core reset, with every table
disabled, because every macro has been overwritten.

10.3 Cycle Count
~~~~~~~~~~~~~~~~

A run takes 20N march cycles for each geometry (10N operations, two backgrounds). The
counts are as follows.

.. table:: March cycles by geometry

   ============  ======  =====  ============
   Geometry      Macros  Words  Cycles
   ============  ======  =====  ============
   128 x 64      12      128    2,560
   64 x 256      2       64     1,280
   32 x 46       2       32     640
   64 x 64       1       64     1,280
   ============  ======  =====  ============

With the geometries in parallel, as built, a run on an idle block takes 2,569 cycles, and
``bist_done`` rises at the 2,569th ``clk`` edge after the edge that samples the start (the
first high sample of ``bist_start``, or the core-domain cycle that performs the BIST_CTRL
write). The following table gives the parts.

.. table:: Cycles of a run on an idle block

   =====================================  ======
   Step                                   Cycles
   =====================================  ======
   Leave idle                             1
   Drain, four idle cycles                4
   March, 128 x 64 geometry               2,560
   Last read to BIST_FAIL                 3
   End-of-run clear                       1
   Total                                  2,569
   =====================================  ======

When a unit is busy at the start, the four drain cycles count from the first cycle in
which every unit is idle, so ``bist_done`` rises 2,569 cycles after the last busy cycle. A
lookup keeps its pipeline busy up to the cycle of its response, so with lookups that hit
in flight ``bist_done`` rises 2,569 cycles after the last lookup response. A walk in
flight adds the time to finish it.

With the geometries one after another a run would take 5,760 march cycles. Both are well
under the limit of 20,000 cycles, at 13% and 29% of it.

11. Protocol Model
------------------

11.1 Models
~~~~~~~~~~~

The walk, merge, demap, fill and retire rules are checked with two Murphi
models before the walker and miss queue RTL is written. Both are run by
``make model`` (rumur 2025.02.02, verifier compiled with ``gcc -std=c11 -O2
-mcx16``, two verifier threads, a limit of 300 s per model). A verifier error,
a liveness failure, a time-out or a missing tool fails the target.

``model/walk_protocol.m`` works at the level of transfers. Each rule is one
message or one internal step: a miss recorded, a join, a walk start, an L2
request and its beats, a walk end, a fill write, a done event, a page or
context demap and its sweep, and a table configuration write. A beat for a
slot that is not reading, or a second request on one ``l2_req_id``, is an
error.

``model/lookup_pipeline.m`` works by clock edge. One rule firing is one edge
of ``clk``, with every input chosen freely. It has two start states that
share no variables. The first follows one TLB through lookup, fill, demap and
sweep. The second follows misses from both ports through the two-entry miss
buffer into the queue store. A macro conflict only turns a lookup into a
retry, which records nothing, so the two parts need not run together.

The sizes checked are given in the following table.

.. table:: Model sizes

   ===================  ==========================================================
   Model                Size
   ===================  ==========================================================
   walk protocol        2 walk slots, 3 threads of one context holding up to 2,
                        2 and 1 misses, 2 pages in one 256 MB region, 2 beats
                        per bucket, one-entry fill buffer, one walk cache entry
   lookup pipeline,     one TLB of 2 sets by 2 ways, 2 contexts, page p in set
   fill and demap       p, one walk slot, two-entry fill buffer, one fill write
                        stage, sweep of one set per cycle
   lookup pipeline,     2 threads of one context, 2 pages, miss buffer of 2,
   double miss          2 misses recorded per thread, one walk
   ===================  ==========================================================

The last run gave the following results.

.. table:: Model check results

   ================  ==========  ============  ========  ===========
   Model             States      Rules fired   Time      Result
   ================  ==========  ============  ========  ===========
   walk protocol     604,114     4,656,476     70 s      no error
   lookup pipeline   195,250     6,600,342     80 s      no error
   ================  ==========  ============  ========  ===========

The whole target took 2 min 33 s including generation and compilation. Of
the lookup pipeline states, 149,167 belong to the fill and demap part.

11.2 Properties Checked
~~~~~~~~~~~~~~~~~~~~~~~

The properties below hold in every reachable state of the sizes in section 11.1.

.. table:: Properties

   ==========  =================================================================
   Kind        Property
   ==========  =================================================================
   Ownership   A miss linked to a walk has that walk in flight. A miss waiting
               for its fill has the fill pending for its port. No two
               uncancelled walks in flight have the same context and page. An
               ``l2_req_id`` with beats outstanding belongs to a reading slot,
               and no slot issues a second request before its four beats.
   Data        No lookup accepted after a demap hits a translation that the
               demap removes. No translation covered by a demap is written
               after its sweep, and none is left valid when the sweep ends. No
               bucket whose L2 read was requested before a demap or table
               write is written into the walk cache after it, and the walk
               cache never serves such a bucket. A fill never writes a second
               copy of a translation into a set.
   Order       Done events of a thread leave in record order, and each miss
               gets exactly one. A recorded miss is held in the buffer or the
               store until its done event, and neither overflows.
   Progress    From every reachable state, a state with no miss recorded, no
               walk or fill in flight and no demap pending can be reached
               (rumur liveness). In the pipeline model, every demap and every
               fill completes, and every recorded miss gets its done event.
   ==========  =================================================================

In the walk protocol model, TLB contents are not kept and every lookup may
miss. The sweep is one step there, so a lookup after a demap can hit a
removed translation only if that translation is written after the sweep, and
that write is what the model flags. The lookup pipeline model keeps the TLB
and checks the hit itself.

11.3 Rules Decided for the Models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification leaves the following points open, and the models
fix them as stated. Each rule is one that the RTL must follow, and the
specification should state it. Rules 7, 9 and 10 are given as the RTL has
them, and the lookup pipeline model simplifies them (section 11.4).

#. A free slot starts the oldest unstarted miss of a thread. The order
   between threads is free. When a miss is started, its context and page are
   compared with the walks in flight again, and it joins a matching walk
   instead of starting one.
#. A miss recorded in the cycle in which a matching walk ends does not join
   that walk. It is walked later.
#. A cancelled walk takes no joins. It still receives all four beats of its
   outstanding request before its slot is freed, because the slot number is
   the ``l2_req_id``. Its misses get ``done_fault`` = 0 when the walk ends.
   Cancel takes precedence over fault.
#. ``l2_rsp_ready`` never falls outside reset, so the last beat can't be
   refused. A walk whose hit finds the fill buffer full keeps its result in
   the slot, and the slot is freed when the result enters the fill buffer.
#. A hit's done event is given in or after the cycle in which the fill is
   written into the TLB of the miss's own port. When a demap cancels a fill
   still in the buffer, the misses waiting for it complete with
   ``done_fault`` = 0 at once.
#. A bucket counts as read from the first cycle in which ``l2_req_valid`` is
   high for it, not from its acceptance. A demap or a TABLE_HI write blocks
   caching of every bucket read before it, and empties the walk cache. The
   Frevo-MMU Interface, section 8.4, gives this point for both.
#. The demap compare runs in the cycle of acceptance against the walk slots
   and the fill buffer, and takes effect at the next edge wherever the
   walk's result is then. A walk that ends at that edge is cancelled on its
   way into the fill buffer. A fill sent to its TLB at or before the edge of
   acceptance is not cancelled. It is written, and the sweep removes it if
   the demap covers it.
#. The cancel compare uses the context and VA[47:28], never the exact page,
   because a walk of one page can end with a large page that covers another.
#. Fills go on between demap acceptance and the start of the sweep. The
   sweep starts once every uncancelled fill that was in the buffer at the
   compare, and every fill sent to a TLB after it, has been written. The
   demap unit takes at least one cycle for each of its steps (section 8),
   so on an idle block the sweep reads its first set at the fifth edge
   after acceptance. During the sweep the macro is taken at every edge, so
   fills wait.
#. A fill reads the set at one edge, chooses the way in the next cycle, and
   writes at the edge after that, so a lookup can read at the edge between
   (section 3.3). The way is chosen from the tags read and the valid bits
   sampled at the read edge. The round-robin pointer advances only when it
   chose the way.
#. A lookup's hit uses the tags read at its macro edge and the valid bits of
   that same cycle, after any sweep clear at that edge.
#. The miss buffer's room check counts the entry that drains into the store
   at the same edge. The data miss's check also counts an instruction miss
   of the same thread recorded at that edge. A data miss that matches a
   waiting instruction miss of the same cycle is linked to it, and joins its
   walk when that walk starts.

The models also showed two points that need no new rule but should be
stated.

* Cancelling buffered fills and making the sweep wait for uncancelled fills
  each prevent a removed translation from being written after the sweep. The
  pipeline model passes with either one removed and fails with both removed,
  and the walk protocol model passes without the cancel. The specification
  keeps both. The testbench should cover each.
* With the timing of rule 9, the macros are idle at the edges between the
  acceptance of a demap and its sweep, except for fills and for a lookup
  accepted at the same edge as the demap, which reads at the edge after
  it. That lookup is answered from the TLB as it stood, with hit or miss,
  or with retry when a fill takes the macros at its read. Ready must
  therefore fall at the accepting edge. In the lookup pipeline model, whose
  sweep starts earlier (section 11.4), dropping ready one cycle later also
  passes, because every lookup in that window gets retry there.

11.4 What the Models Leave Out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The R1 size of the design review, 2 slots and 3 threads with 3 misses each,
did not finish within the limit in any form of the walk protocol model that
was tried. Smaller forms gave the following results.

.. table:: Walk protocol model runs at larger sizes

   ==========================================================  ===============================
   Form                                                         Result
   ==========================================================  ===============================
   2 misses per thread, 2 contexts, BIST drain, table writes    4.9 million states explored in
   that enable and disable                                      293 s, liveness pass not done
   2 misses per thread, 2 contexts, table writes that enable    1.73 million states, 253 s,
                                                                no error
   As above, with thread 2 in either context                    over 7.2 million states, not
                                                                finished in 600 s
   2 misses per thread, one context                             3.57 million states, 493 s,
                                                                no error
   2, 2 and 1 misses, one context (committed)                   604,114 states, 85 s, no error
   ==========================================================  ===============================

With threads 0 and 1 alone in a context, the R1 deadlock needs three misses
per thread, and the seeded R1 design passed at two. With one context it
appears at 2, 2 and 1 misses (section 11.5, case 2).

The walk protocol model leaves out the following. Three and four misses per
thread are not checked. A second context is left out, and walks that don't
match a demap are checked in the lookup pipeline model. Disabling a table
while walks run is left out, and table writes only enable. The BIST drain is
left out. Its completion is implied by the progress property, because a
path to an empty state never needs a lookup, demap or table write. A walk
reads one bucket, and later probes repeat the same request and beats on the
same id. The walk cache is one entry, and a bucket in it may serve a probe
from its last beat on, which allows more walk cache hits than the
specification, where the reading walk must first have given its done events.
A waiting miss takes its page when it
starts or joins a walk, which covers every page it could have been recorded
with.

The lookup pipeline model leaves out the other 126 sets and, for the DTLB,
two more ways. The sweep visits every set in the same way. It also leaves out
the second TLB's fill pipeline (the same module), large pages and L2 beats
(both in the walk protocol model), the response stages after the macro read,
and the queue depth of four. In the double miss part every lookup misses and
one walk stands for all slots.

The lookup pipeline model does not have the RTL's timing of rules 9 and 10.
In the model a fill reads the set at one edge and writes at the next, and
the next fill may read at the edge after the write, so the free edge between
a fill's read and write and the limit of one fill every four cycles (section
3.3) are left out, and no lookup reads between a fill's read and write. The
sweep starts at the first edge after acceptance at which no uncancelled fill
is in the buffer or the write stage and the macro is free, and a set is
cleared at the edge after its read, where the RTL clears it two edges after
the read. The idle edges before the sweep of section 8 are therefore left
out too, and a lookup accepted at the same edge as a demap always gets
retry. The model also cancels a matching fill in its write stage, where the
RTL writes a fill already sent to its TLB and leaves it to the sweep (rule 7).
Under its own timing the model checks the order of fills, cancel, sweep and
lookups, with the properties of section 11.2.

11.5 Counterexamples
~~~~~~~~~~~~~~~~~~~~

Each counterexample met is listed with the rule that settled it. Case 1
arose while the pipeline model was written. Cases 2 to 8 were seeded on
purpose to show that the checks fail, and none of those changes is in the
committed models.

.. table:: Counterexamples

   ===  ===================================  =============================================  ===============================
   No.  Change to the model                  Trace and failure                              Rule
   ===  ===================================  =============================================  ===============================
   1    Fills held from demap acceptance     A walk of context C0 ends with a hit. A         Section 11.3, rule 9
        until the sweep ends                 context demap of C1 is accepted while the
                                             fill is buffered. The sweep waits for the
                                             fill and the fill waits for the sweep.
                                             Liveness fails.
   2    Slot freed only when its linked      Thread 2 starts walks on both slots. Threads    Free the slot at walk end
        misses retire (the design review's   0 and 1 each join one, behind their own         (design review R1)
        R1 design)                           unstarted head. Liveness fails.
   3    Any completed miss may retire        Thread 0 misses pages A then B. B's walk        Retire from the head only
                                             faults first and retires ahead of A.
   4    Buckets in flight not blocked at a   A walk requests the bucket, one beat           Section 11.3, rule 6
        demap                                arrives, a page demap is accepted, the last
                                             beat arrives and the bucket is cached.
   5    Cancel compare on the exact page     A walk of page 1 is reading, a page demap of    Section 11.3, rule 8
                                             page 0 is accepted and swept, the walk ends
                                             with a large page and fills it.
   6    No cancel of buffered fills, and     A walk ends with a hit at the edge at which     Section 11.3, rules 7 and 9
        the sweep waits only for the write   a page demap of its page is accepted. The
        stage (the design review's R4        sweep runs, then the fill is read and
        design)                              written.
   7    Data miss room check without the     Thread 0 has one miss. Instruction and data     Section 11.3, rule 12
        same-cycle instruction miss          misses of thread 0 arrive together and both
                                             are recorded, three against a room of two.
   8    A miss may join a walk that ends at  Thread 0's data miss arrives at the edge at     Section 11.3, rule 2
        the same edge                        which the walk of its page ends. It is linked
                                             to a walk that no longer exists and never
                                             gets a done event.
   ===  ===================================  =============================================  ===============================

Removing only the cancel of buffered fills (in either model), only the
sweep's wait for buffered fills, only the cancel of the fill write stage, or
dropping ready one cycle late produced no counterexample (section 11.3).

11.6 Testbench Cases
~~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a directed testbench case at full size. The
stimulus and the expected outcome are given in the following table.

.. table:: Testbench cases from the models

   ===  =================================================================  ===================================================================
   No.  Stimulus                                                           Expected outcome
   ===  =================================================================  ===================================================================
   1    A walk of context C0 ends with a hit. A context demap of C1 is      The C0 fill is written before the sweep, ``ls_demap_ready``
        accepted in the same cycle, and in a second run one cycle later.    returns after the sweep, and a later C0 lookup of that page hits.
   2    Thread 2 misses six pages that start all six walks. Each of         Every walk ends and frees its slot, the unstarted misses are
        threads 0 and 1 then misses a page with no walk (it waits) and      walked, every miss gets exactly one done event, and each thread's
        one of the six pages (it joins). L2 answers late.                   done events follow its record order.
   3    Thread 0 misses page A, then page B. The L2 answers B's walk        Thread 0's done events leave for A first and B second.
        first and A's 20 cycles later.
   4    A walk requests a bucket. After its first beat a page demap is      The walk cache misses on the next walk of that bucket, which
        accepted. The remaining beats arrive.                               issues a new L2 request. No lookup after ``ls_demap_ready``
                                                                            returns hits the removed page.
   5    Map a 4 MB page that covers pages P0 and P1. Start a walk for       The walk is cancelled, its misses get ``done_fault`` = 0, no fill
        P1, then accept a page demap of P0 before its last beat.            is written, and a later lookup of P1 misses and walks again.
   6    Two walks of context C end with hits. A demap of C is accepted at   No lookup accepted after ``ls_demap_ready`` returns hits either
        each cycle from 4 before to 4 after the first walk end, one run     page. A miss whose fill was cancelled gets ``done_fault`` = 0.
        per offset.
   7    Thread 0 has three misses recorded. Instruction and data misses     The instruction lookup answers miss and the data lookup retry.
        of thread 0 arrive in one cycle.                                    Thread 0 gets exactly four done events.
   8    A data miss of page P arrives in the cycle in which the walk of P   The miss does not join. Its own walk reads P's bucket from the
        ends.                                                               walk cache or the L2, and the miss gets exactly one done event.
   9    A demap is accepted in the same cycle as a lookup that would hit    The lookup answers hit with the old translation, or retry. No
        a translation that the demap removes.                               later lookup hits it.
   10   A demap is accepted while a matching fill is buffered, and in a     In both runs the misses get ``done_fault`` = 0 or the entry is
        second run while a matching fill is in its write cycle.             removed by the sweep, and no later lookup hits the page.
   ===  =================================================================  ===================================================================

Cases 9 and 10 cover the two points at the end of section 11.3. Case 10 checks
the cancel of buffered fills and the sweep's wait separately.

12. Timing Budget
-----------------

12.1 Tag Path
~~~~~~~~~~~~~

The tag path starts at the clock pin of a tag macro and ends at the hit flip-flop. Its
budget at SS (0.63 V, 100 C) is as follows. Sign-off derates cells and nets by 5% and the
macros, whose only timing view is typical, by 10%.

.. table:: Tag path budget at SS

   ===========================================================  ===========
   Item                                                         ps
   ===========================================================  ===========
   Core clock period                                            1250
   Setup uncertainty                                            -40
   Macro clock to output, 218 ps with 10% derate                -240
   Clock skew allowance (estimate)                              -60
   Left for wires, compare and setup, derated                   910
   Left before the 5% derate                                    867
   ===========================================================  ===========

The skew allowance covers the clock gate ahead of each macro clock pin, which the flip-flops
do not have, and the 5% derate on the part of the clock tree that the macro and the hit
flip-flop do not share.

The path needs about 60 ps of wire from the macro pins to the comparators in the channel,
about seven gate levels for the 44-bit compare, the valid AND and the four-way OR, and the
setup of the hit flip-flop. At 30 to 50 ps a level (the SS Liberty gives 28 to 49 ps for
``NAND2x1_ASAP7_75t_L`` at 20 to 40 ps of input slew and 3 to 6 fF), that is about
400 ps, or 420 ps derated, which leaves about 490 ps of margin (estimate). Every figure in
this section that rests on the typical-only SRAM timing views is an estimate until
sign-off.

12.2 Other Paths
~~~~~~~~~~~~~~~~

The paths expected to bind after the tag path are these:

- the join compare of a new miss (context and VA[47:13], 51 bits) against every walk slot
  and the other port's miss, into the miss queue link
- the 512-bit walk cache bucket into four entry comparators and the first-match select,
  which follows a 240 ps macro read like the tag path
- the bucket address adder (34 bits), which has a cycle of its own after the hash
- the collar multiplexers on the TLB macro pins, where the set register drives 8 (DTLB)
  or 4 (ITLB) tag and data macros, with a setup of 50 ps (55 ps derated)

The macro inputs also need 50 ps of hold at every corner (55 ps derated), so hold repair
adds a few buffers ahead of each macro input. Hold is checked at FF with 8 ps of
uncertainty.

12.3 Ports
~~~~~~~~~~

Every port except the clocks and resets is registered at the boundary. The port budgets
of the Frevo-MMU Integration Notes, section 3, leave the following time inside the block
before the setup uncertainty and derates.

.. table:: Time left inside the block at each edge

   ========  ==========  ============  ==========  ===========
   Edge      Clock       Period (ps)   Input (ps)  Output (ps)
   ========  ==========  ============  ==========  ===========
   North     ``clk``     1250          800         750
   West      ``clk``     1250          750         700
   South     ``clk``     1250          600         600
   East      ``hclk``    2000          1100        1100
   East      ``clk``     1250          350         350
   ========  ==========  ============  ==========  ===========

The test ports on the east edge are budgeted against ``clk`` and go straight to their
port registers. Of the functional edges the south edge leaves the least time, because the
L2 is far away, so the L2 port registers are placed at the south edge beside the walk
cache.

13. Walk Throughput
-------------------

A first-probe walk is one whose first probe finds the matching entry in a bucket that the
walk cache does not hold. Its slot is busy from the grant to the next grant as follows, with
``l2_req_ready`` high and the L2 returning the last beat 24 cycles after accepting the
request.

.. table:: Slot life of a first-probe walk

   ======  ============================================================================
   Edge    Step
   ======  ============================================================================
   0       Slot granted. The miss queue word and the table word are read.
   1       Hash of the page number and the context registered.
   2       Bucket address (BASE + H) registered.
   3       Walk cache tag compared, L2 request register loaded.
   4       L2 request accepted.
   28      Last beat received, 24 cycles after acceptance.
   29      Last entry compared. The walk ends and the slot is freed.
   30      Slot granted to the next miss.
   ======  ============================================================================

A slot is therefore busy for at most 30 cycles on a first-probe walk, of which the L2
takes 24 and the block 6. With ``WALK_SLOTS`` = 6, a sustained miss stream finishes one
walk every 30 / 6 = 5.0 cycles, against the goal of 5.5. The goal allows a slot life of
33 cycles, so 3 cycles are spare for L2 stalls, table store conflicts and grant
collisions. Five slots would give 6.0 cycles and miss the goal. In general the interval is
(L + 6) / ``WALK_SLOTS`` for an L2 that returns the last beat L cycles after acceptance.
The L2 response channel carries four beats per walk, 80% of its capacity at one walk every
five cycles, and it limits the interval to four cycles however many slots there are.

14. Floorplan
-------------

14.1 Outline
~~~~~~~~~~~~

The outline is a rectangle 1.6 times as wide (east-west) as it is tall, at 52%
utilization of cells and macros together. It is derived as follows.

.. table:: Outline

   ===============================================  ===================
   Item                                             Area (um2)
   ===============================================  ===================
   12 ``fakeram7_128x64``, 16.72 x 21.6 um          4,333.8
   2 ``fakeram7_64x256``, 33.25 x 46.8 um           3,112.2
   2 ``fakeregfile_32x46``, 6.08 x 16.8 um          204.3
   1 ``fakeregfile_64x64``, 8.36 x 28.0 um          234.1
   Macros                                           7,884.4
   Standard cells, before synthesis (estimate)      6,500
   Standard cells, measured at synthesis            6,739 (run synth-1)
   Cells and macros                                 14,384.4
   Core at 52%                                      27,662
   ===============================================  ===================

At 1.6:1 this core is 210.4 um wide and 131.5 um tall, which is 3,896 sites of 0.054 um by
487 rows of 0.27 um (27,663 um2). The outline is fixed at RTL freeze from the measured
synthesis area, and the core is then sized again from that figure at the same utilization
and aspect. With the 6,739 um2 of cells measured after the first synthesis and the scan
flop swap, the flow sizes the core to 212.11 by 132.57 um (run place-1).

The RTL was frozen at commit 6cd403f, and the outline of the frozen netlist is given in the
following table. From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and keeps the outline, which the flow holds fixed. The changes made since
the freeze are listed in the following table.

.. table:: RTL changes after freeze

   ========  ===========================  ================================================
   Commit    Reason                       Change
   ========  ===========================  ================================================
   f811bb4   Setup at SS missed by        The picked slot's VA, context and size are
             11.1 ps after routing (run   registered in cycle 3 with ``cache_pick``, so
             clean-2), from               the four bucket compares of cycle 4 start from
             ``u_walker.cache_pick`` to   flops and not from a six-way select. A free
             ``fill_va`` and              fill entry loads from its slot every cycle, so
             ``fill_ctx``: the operand    its load enable is the registered busy flag and
             select, four compares,       not the walk end. Lookup latency, walk interval
             walk end and a load enable   and port behaviour are unchanged. Two RTL
             of about 90 flops a slot     assertions state that the registered operands
                                          equal the picked slot's and that a busy fill
                                          entry does not change.
   ========  ===========================  ================================================

.. table:: Outline at RTL freeze

   ======  ==========  ===========  ===========
   Area    Width (um)  Height (um)  Area (um2)
   ======  ==========  ===========  ===========
   Core    212.112     132.570      28,119.7
   Die     216.432     136.890      29,627.4
   ======  ==========  ===========  ===========

The die adds a margin of 2.16 um (eight rows) on every side of the core.

14.2 Macro Groups
~~~~~~~~~~~~~~~~~

The macros are placed by data flow. The native pins of every macro are on its west edge on
M4, and every orientation used keeps them on a vertical edge. Each TLB is a sandwich of
two macro columns whose pin edges face a shared logic channel of about 20 um. The tag
column is mirrored (``MY``, pins east) and the data column is not (``R0``, pins west). The
channel holds that TLB's collars, comparators, way select and response registers.

.. table:: Macro groups

   =====================  ================================  ====================  =========================================
   Group                  Arrangement                       Place                 Reason
   =====================  ================================  ====================  =========================================
   DTLB (8)               Two columns of four, 53.4 x       West, set back        Data lookups and demaps enter and leave
                          86.4 um                           15 um from the west   on the west edge
                                                            edge
   ITLB (4)               Two columns of two, 53.4 x        North centre, set     Instruction lookups enter and leave on
                          43.2 um                           back 15 um from the   the north edge
                                                            north edge
   Walk cache (2)         Facing pair with a 20 um          South centre, on the  L2 beats enter on the south edge and go
                          channel, low ``MY``, high         south edge            straight to the bucket compare
                          ``R0``, 86.5 x 46.8 um
   Miss queue (2)         Facing pair                       Centre, beside the    Written on a miss, read when a slot
                                                            walker                starts
   Table store (1)        Pins facing west                  Centre east           Read by the walker, written from the AHB
                                                                                  side
   =====================  ================================  ====================  =========================================

The walker sits in the middle of the die between the walk cache and the two TLBs. The AHB
slave and the BIST controller sit on the east side. A gap between a macro and the core edge
is either zero or at least 15 um, because rows shorter than 14 um get no tap cells. Gaps
between macros narrower than 15 um carry a placement blockage. The macros within a column
abut.

14.3 Pins
~~~~~~~~~

The pins are placed by edge as follows.

.. table:: Pin edges

   ========  ===============================================================  =======
   Edge      Ports                                                            Pins
   ========  ===============================================================  =======
   North     ``if_*``                                                         128
   West      ``ls_*`` (lookup and demap), ``clk``, ``rst_n``                  184
   South     ``l2_*``                                                         178
   East      ``hclk``, ``hresetn``, AHB-Lite, ``scan_*``, ``test_mode``,      124
             ``bist_*``
   ========  ===============================================================  =======

14.4 Routing Layers
~~~~~~~~~~~~~~~~~~~

Signals are routed on M1 to M7. Every third M7 track over the whole block is reserved for
the core's load-store-to-L2 buses, as a routing obstruction that the floorplan script
writes and that the LEF abstract shows (Frevo-MMU Integration Notes, section 4). The
block's own south-to-north buses, the L2 beats into the walker and the fills out to the
ITLB, therefore compete for M5 and M6, which is why the walker sits between the walk cache
and the ITLB. M8 and M9 carry only power.

15. Power Grid and IR Drop
--------------------------

15.1 Grid
~~~~~~~~~

The grid has the following layers. The pitch is that of each rail.

.. table:: Power grid

   ========  ==========  =========  ========  ===========================================
   Layer     Direction   Width      Pitch     Use
   ========  ==========  =========  ========  ===========================================
   M1, M2    Rows        0.018 um   Rows      Standard-cell rails
   M5        Vertical    0.12 um    2.688 um  Straps over cells and macros, joined to
                                              the M2 rails and the macros' M4 pins
   M6, M7    None        None       None      Via stacks only
   M8        Horizontal  1.2 um     4.32 um   Straps over the whole block
   M9        Vertical    1.6 um     21.6 um   Straps, which are the block's supply pins
   ========  ==========  =========  ========  ===========================================

The M5 straps run over the macros without a break, so every M5 segment over a macro is fed
from M8 at both ends. The M8 straps of each rail are 4.32 um apart, and the M5 straps 2.688
um, which is denser than the 9 um that the estimate of section 15.3 asks for. On the placed
block, a grid of M5 at 5.376 um and M8 at 8.64 um dropped 5.84% at the register files, and
this grid 1.64% (run place-1, an estimate at default activity). The miss queue register files, 6.08 um wide, are placed on the M5 strap grid so that
three straps of each rail cross them. Every crossing of an M5 strap with an M8 strap of its
rail carries a via stack of one column of at most seven cuts, so that it stays between two
reserved M7 tracks and its M6 pad stays under the 0.64 um that the design rules allow
an M6 shape across its direction (0.522 um). The M6 and M7 pieces of the via stacks lie
only on M7 tracks that are not reserved. M6 and M7 carry no straps, so their
tracks stay free for the long buses.

The M5 straps take 17.9% of the M5 tracks, since a 0.12 um strap needs 72 nm of spacing on
each side. On the routed block of run clean-2 the routing used 8.9% of the free M5 tracks
and 10.4% of the free M6 tracks, with no global route overflow on any layer, and the nets
of the 20 worst setup paths that use M5 or M6 were within 1.03 times their pin spread,
except one of 1.28 times (about 3 ps). The grid therefore stays as it is. A strap pitch of
5.376 um would return tracks that no route needs, and would leave fewer than three straps
of each rail over the register files.

15.2 Macro Power
~~~~~~~~~~~~~~~~

The supply at TT is 0.7 V, the voltage of the kit's TT Liberty and of the macros' views,
so the limit of 3% is 21 mV on each rail. The power counted for each macro is the
specification's estimate plus the Liberty's clock-pin power and leakage. The Liberty gives
1.345 pJ for each rising and each falling transition of a clock pin, so a pin clocked every
cycle takes 2.69 pJ a cycle, 2.15 mW at 800 MHz. Counting the rising edge alone would give
1.08 mW. A register file has two clock pins. The ceiling, with every macro clocked every
cycle, is as follows.

.. table:: Macro power ceiling at 800 MHz

   ========================  =====  ==========  ==========  =========  ==========  ==========
   Master                    Count  Estimate    Clock pins  Leakage    Each        All
                                    (mW)        (mW)        (mW)       (mW)        (mW)
   ========================  =====  ==========  ==========  =========  ==========  ==========
   ``fakeram7_128x64``       12     2.0         2.15        0.13       4.28        51.4
   ``fakeram7_64x256``       2      4.0         2.15        0.13       6.28        12.6
   ``fakeregfile_32x46``     2      1.5         4.30        0.13       5.93        11.9
   ``fakeregfile_64x64``     1      1.5         4.30        0.13       5.93        5.9
   Total                     17                                                    81.7
   ========================  =====  ==========  ==========  =========  ==========  ==========

About 80 mW is therefore a ceiling for the 17 macros, 117 mA on each rail at 0.7 V. The
standard cells add their own current, spread over the core at a small fraction of a
macro's density.

15.3 Drop
~~~~~~~~~

The worst place is a miss queue register file, which draws 8.5 mA at the ceiling on
102 um2. A strap that carries a current spread evenly along it, i per um, and is fed at
both ends of a span L drops i R L\ :sup:`2` / 8 in the middle. An M5 strap 0.12 um wide
has R = 3.86 ohm per um (the platform's 19.3 ohm per um at the minimum width of 0.024 um).
Three straps of each rail cross the register file, so i is 8.5 mA / (3 x 16.8 um) =
0.168 mA per um.

Fed only at the ends of the register file (L = 16.8 um), the M5 straps alone drop 22.9 mV,
3.3%, which is over the limit. With the M8 straps at most 9 um apart (L = 9 um) they drop
6.6 mV. The rest of the path adds as follows, at the ceiling.

.. table:: Drop at a miss queue register file, at the ceiling (estimate)

   ==========================================================  ==========  ==========
   Part of the path                                            mV          Of 0.7 V
   ==========================================================  ==========  ==========
   M4 pins to the M5 straps                                    0.4         0.05%
   M5 straps between M8 straps 9 um apart                      6.6         0.94%
   Via stacks from M5 to M8                                    6.0         0.86%
   M8 strap to the nearest M9 strap                            2.6         0.37%
   M8 to M9 vias and the M9 pins (allowance)                   0.5         0.07%
   Total                                                       16.1        2.3%
   Limit                                                       21.0        3.0%
   ==========================================================  ==========  ==========

Each via stack carries the 1.5 mA that one 9 um span of M5 strap collects. With seven cuts
on each level at the platform's 11.8 ohm (V5), 8.2 ohm (V6) and 8.2 ohm (V7) a cut, a stack
has 4.0 ohm. Each M8 strap over the register file collects 4.5 mA from three stacks and
carries half of it to the M9 strap on either side, at most 4.5 um away, at 0.25 ohm per um
(1.6 um wide at 0.4 ohm a square).

The other macros draw less current per micron of strap, so their M5 part is smaller. It is
about 3.9 mV for the table configuration file (three straps of each rail over 28 um), and
under 2 mV for the SRAMs, which have seven (``fakeram7_128x64``) or fifteen
(``fakeram7_64x256``) straps of each rail over them. The macro clocks are gated, so the
clock-pin power, nearly three quarters of a register file's ceiling, is drawn only in
cycles that access the macro. Sign-off takes the activity of the workload
run, in which the miss queue files are written once per miss and read once per walk, so
the drop that it measures lies below this ceiling. The resistances above are the
platform's, and sign-off uses its own, so the figures of this section are estimates. On
the routed block, sign-off measured 0.64% on VDD and 0.53% on VSS, at the miss queue
register files, with stacks of fifteen cuts (run clean-1).

16. Verification and Sign-off
-----------------------------

16.1 Testbench
~~~~~~~~~~~~~~

The self-checking testbench is written from this specification and the Frevo-MMU
Interface, apart from the RTL, and checks every port against a reference model. It drives
``hresetn`` with both edges synchronous to ``hclk``. Its runs are the following.

.. table:: Testbench runs

   ======================  ====================================================================
   Run                     Covers
   ======================  ====================================================================
   ``test=workload``       Sustained first-probe misses with the L2 returning the last beat 24
                           cycles after acceptance. Prints ``FIGURE walk_interval_cycles`` and
                           gives the activity for power.
   ``test=lookup``         Hits, misses and retries on both ports, fill placement and
                           replacement, retry on fill collisions. Prints
                           ``FIGURE lookup_latency_cycles``.
   ``test=bist``           BIST from ``bist_start``, from BIST_CTRL and from both at once, with
                           six walks in flight, every miss getting one done event, lookups right
                           after ``bist_done``, the result registers. Prints
                           ``FIGURE bist_cycles``, which must be 2,569 (section 10.3).
   ``test=demap``          Page and context demaps at each cycle from 4 before to 4 after a
                           matching hit, lookups after demap acceptance, walk cancel and the
                           walk cache flush.
   ``test=both_ports``     Both ports missing every cycle for 1,000 cycles (same thread,
                           different threads, same page), with exactly one done event or retry
                           per miss.
   ``test=core_reset``     ``rst_n`` in mid-traffic, a lookup in the first cycle after it, AHB
                           accesses with ``rst_n`` held low and asserted mid-handshake.
   ``test=fabric_reset``   ``hresetn`` in mid-traffic and during a handshake, an AHB write in the
                           first cycle after it rises, then readback.
   ``test=ahb``            The register map, ERROR cases, TABLE_HI without a matching low half,
                           and a thread's configuration rewritten while it misses, with every
                           ``l2_req_addr`` checked to lie in the old or the new table. A size
                           is disabled at 12 offsets while a walk moves on to it, and the walk
                           must go on to the next enabled size of its own thread or fault.
   ``test=faults``         Page faults, threads with no enabled size, probes of every size, a
                           repaired fault found on the next walk, walk cache index collisions.
   ``test=merge``          Joins from both ports and several threads, a miss in the cycle in
                           which its walk ends, and six walks holding misses that wait behind
                           their threads' unstarted misses. With every slot busy, two threads
                           each miss one page twice, one page unmapped, in every miss queue
                           position, and each pair must end with its own page's result.
   ``test=random``         Constrained random traffic on every port against the reference model.
   ``test=bist_fault``     Faults planted by ``+stuck_cells`` in six macros (table below). Runs
                           from BIST_CTRL and from ``bist_start`` must each report exactly
                           those macros in BIST_FAIL, within 20,000 cycles. The second starts
                           with hits streaming on both ports, is timed against section 10.3,
                           and gets a second start in its last element. Lookups fault until
                           the table configuration is written again and translate after it.
                           ``+macro_clock_check`` fails every macro clock edge without an
                           access.
   ======================  ====================================================================

The macro simulation models take two plusargs for the testbench alone, which change
nothing else. ``+stuck_cells=PATH:WORD:BIT:VALUE[:HOLD_NS],...`` makes one bit of the
macro whose instance path ends in ``PATH`` read as ``VALUE``, and with ``HOLD_NS`` only
once its word has gone that long without a write. The paths are those of the netlist as
well as the RTL, so the run is the same on both. ``+macro_clock_check`` reports an error
for every macro clock edge without an enable, which would mean a clock gate open in an
idle cycle. The ``test=bist_fault`` run plants the following faults. Every planted word
lies in TLB set 0, in rows of thread 0 or in reserved entry bits, which the run's traffic
never uses.

.. table:: Faults of the bist_fault run

   ==========================  ====  ===  =====  ====================================  =========
   Macro                       Word  Bit  Value  Fault                                 BIST_FAIL
   ==========================  ====  ===  =====  ====================================  =========
   DTLB tag, way 1             0     5    1      Stuck                                 bit 1
   DTLB data, way 2            0     0    1      Once a 0 has been held for 500 ns     bit 6
   ITLB data, way 1            0     20   0      Stuck                                 bit 11
   Walk cache, high half       7     110  1      Stuck (reserved bit of entry 2)       bit 13
   Miss queue store, low half  0     3    0      Stuck                                 bit 14
   Table configuration store   0     40   1      Stuck                                 bit 16
   ==========================  ====  ===  =====  ====================================  =========

BIST_FAIL must read 0x00016842 after each run. The fault in the DTLB data macro is found
only by the reads of element M3, 509 cycles after M2 wrote the 0, and would be missed by a
march with inverted data, whose 0s are held for at most 255 cycles. Every planted word is
read for the last time early in M5 of the second background, at least 50 cycles before
the second start, so a start that cleared the fail flags would leave BIST_FAIL empty.

Some faults of the BIST logic change nothing at the ports while every macro is sound, and
only this run shows them: a second start that clears the fail flags, march data inverted
in both the write and the compare, a drain that counts from 2 instead of 0, and a macro
clock gate that is held open. Each makes the run fail, by BIST_FAIL, by the cycle count
or by ``+macro_clock_check``.

One change is equivalent and has no failing run. With the walker's table read request
(``cfg_rd_valid``) held high, the table store is read in every cycle that the AHB side
leaves free, and not only when a slot is granted or a walk moves to its next page size.
The walker uses the read word and enable only in the cycle after a grant or move, and the
read in the cycle of the grant has the same index either way, since the index does not
depend on the request. An AHB read has priority over the walker and takes its data in the
cycle after its own read, before a later read changes it. The extra reads therefore
change no output, only the read power of the store.

Sign-off reads the printed figures as ``bench_walk_interval_cycles``,
``bench_lookup_latency_cycles`` and ``bench_bist_cycles`` and holds them to the goals of
section 1.2. It also runs every run on the synthesized and the final netlists, which
includes the BIST run on the final netlist.

16.2 Sign-off
~~~~~~~~~~~~~

The block is signed off by the installed ``signoff`` command at one level, ``frevo_mmu``,
in the modes ``func``, ``mbist`` and ``shift`` at the SS, TT and FF corners, against the
specification's limits. It checks the testbench on RTL and netlists, coverage, mutants,
equivalence, crossings, setup and hold with extracted parasitics and 5% OCV, the port
budgets and the skew at the port registers, slew, capacitance and fanout, placement,
routing, the power grid, power and static IR drop from the workload run, DRC and LVS. The
block is done when one run gives SIGNOFF PASS and the project's own scripts pass.

16.3 Own Scripts
~~~~~~~~~~~~~~~~

The project's own scripts cover what the command does not measure:

- the scan shift simulation, which shifts patterns through every chain of the final
  netlist and compares them at ``scan_out``
- the four-state reset simulation (Icarus), in which no control output is unknown after
  reset, with a lookup in the first cycle after it
- the floorplan and scan target check, which holds the placed design and the flow's
  settings to this specification's utilization, set-backs and keep-outs, pin edges, macro
  orientations, reserved M7 tracks, routing layers, 16 chains balanced within 10
  flip-flops and SLVT share
- the protocol models, run by ``make model`` outside CI (section 11)

17. Release 1.1
---------------

Release 1.1 adds the identification register IDENT at AHB address 0x108 (Frevo-MMU
Interface, section 6.2). It is made as an ECO on the routed release 1.0 database, which
keeps its placement, clock tree, pins and the wires of every net whose pins do not change.
The release 1.0 RTL, testbench and flow scripts are unchanged and still build release 1.0.
The RTL change and the bench change are patches that the build applies to a copy of the
sources.

17.1 Change
~~~~~~~~~~~

The change is listed in the following table, in the form of the table of RTL changes after
freeze (section 14.1).

.. table:: RTL changes of release 1.1

   ==============  =========================  ================================================
   Patch           Reason                     Change
   ==============  =========================  ================================================
   eco1_rtl        Software and the core's    IDENT is decoded in the fabric domain. A word
                   test controller cannot     transfer to 0x108 gets OKAY with no wait state
                   read which block and       and no handshake, in every core-domain state.
                   revision they talk to      A read returns 0x464D0101 and a write has no
                                              effect. The state machine stays in READY.
   ==============  =========================  ================================================

17.2 Netlist Patch
~~~~~~~~~~~~~~~~~~

No tool computes the patch. The patched RTL is synthesised by the release 1.0 flow, and the
ECO script builds the difference into the 1.0 database in three parts.

- The state machine's registers (``state[0]``, ``state[2]``, ``hreadyout`` and
  ``hresp``) take their fan-in cones from the 1.1 netlist, gate for gate, with the cone
  inputs joined to the layout's registers of the same name and to its ports past the
  input and hold buffers. Their next state then equals the 1.1 netlist's in every state,
  unreachable ones included, which an added term cannot give for a one-hot state machine.
- The read data registers keep their 1.0 fan-in, and the IDENT word is ORed in for a read
  of 0x108. The 1.1 netlist's read data differs from 1.0 by exactly that term.
- 1.0 gates that drove a load before the patch and drive none after it are removed.

The 1.1 synthesis names five registers of the miss queue differently from 1.0, and gives
their old output net names to other registers. The ECO renames the output nets of the
registers that synthesis left without an RTL name after the register, so that equivalence
pairs them by function. The rename changes no connection and no wire.

17.3 Revision Bits
~~~~~~~~~~~~~~~~~~

Synthesis folds constant read data into the read logic and merges tie cells, so the
revision bits are built by the ECO script. Each of the 16 revision bits (IDENT[15:0]) has a
TIEHIx1 cell ``ident_revision_N_hi`` and a TIELOx1 cell ``ident_revision_N_lo`` beside its
read data register, and an AO21 gate ``eco1_hrdata_N`` whose input A2 is the net
``ident_revision_N``. That net is driven by the ``_hi`` cell for a one and by the ``_lo``
cell for a zero. A later revision is set in metal only, by moving the net from one cell's
output to the other's. The unused cell of each pair has its output open. Equivalence with
the resynthesised RTL proves the value (release 1.1: bits 8 and 0 set).

17.4 Spare Cells
~~~~~~~~~~~~~~~~

The ECO adds combinational spare cells for the metal-only fixes that follow a release.
Each cluster holds the cells below, with every input tied low to the cluster's own
TIELOx1 cell (``spare_NAME_tielo``) and every output open. All are LVT and ``dont_touch``.
OpenROAD's ``global_connect`` skips ``dont_touch`` cells, which left the supply pins of the
spare and revision cells on no net in run clean-5; the ECO script lifts the marks for its
supply connection, sets them again, and stops if any supply pin of any cell is on no net.

.. table:: Spare cells of one cluster

   ====================  =====
   Cell                  Count
   ====================  =====
   INVx2_ASAP7_75t_L     2
   BUFx4_ASAP7_75t_L     2
   NAND2x1_ASAP7_75t_L   2
   NOR2x1_ASAP7_75t_L    2
   AOI22x1_ASAP7_75t_L   1
   AO22x1_ASAP7_75t_L    1
   TIELOx1_ASAP7_75t_L   1
   ====================  =====

A cluster stands at the centre of its unit's flip-flops, where later fixes are likely. The
five clusters are given in the following table, with the places of the ECO runs eco-3,
clean-6 and clean-7 (the same in each).

.. table:: Spare cell clusters

   ========  ===================================  ================
   Cluster   Unit                                 Centre (um)
   ========  ===================================  ================
   ahb       AHB slave, east                      (204.1, 65.5)
   bist      BIST controller, east of centre      (155.1, 69.4)
   walker    Walker, centre                       (105.0, 56.4)
   dtlb      Data TLB logic channel               (41.2, 100.1)
   itlb      Instruction TLB logic channel        (91.1, 114.3)
   ========  ===================================  ================

The 55 spare cells take 4.96 um2. They count in the cell count of the size check, and as
LVT cells they lower the SLVT share slightly. Equivalence sees no spare cell, since none
drives a register, port or macro.

There are no spare flip-flops. A free flip-flop would be on no scan chain, which the scan
check rejects, and a clocked one would be a new sink of the frozen clock tree. A metal-only
fix can therefore change logic between registers, but cannot add a register stage.

17.5 Route and Sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The changed nets are routed with every other wire kept. In a session read from the DEF,
every other net is made a special net with its wires as special wires, which the router
may not move. The changed nets are routed there, and their wiring is spliced into the
patched DEF, from which the result is built and compared wire for wire with the patched
database. If the router leaves markers against held wires after 10 iterations, the held
nets that the markers name lose their wires and are routed with the changed nets, for at
most three rounds.

The router keeps plain spacing to held special wires, but not corner spacing, which the
sign-off command's routing check and DRC deck found (runs eco-3 and eco-4). So the built
result gets the router's own rule check on boxes a micron around the routed nets, where
every net is a regular net again. Each marker that names a routed net becomes an
obstruction over the gap between the two corners, widened by 10 nm, and only the nets that
the markers name are routed again, from the built result, with every other wire held, for
at most eight checks. An obstruction that the router cannot pass is dropped, and the held
net at its corner is released; so are the obstructions within 0.5 um of a marker that
names nothing else to release. The obstructions exist only in the route session. Releasing
the held nets at the markers instead (run eco-5), or routing every changed net again in
each round (run eco-6), did not settle. The method above took the markers from 31 to none
in six checks, then the last that the flow allowed, and the sign-off command's routing check and
DRC deck passed on the result (run eco-8). The limit is now eight checks, for margin; a
route that settles in six is not changed by it. The clean builds clean-5, clean-6 and
clean-7 gave the same markers in each check.

Release 1.1 is signed off with ``signoff/frevo_mmu_eco1.toml``, which includes the same
limits as release 1.0 and adds the ECO's own goals: at most 200 cells added, none moved,
and at most 300 nets rerouted (the changed nets and those that the route releases). Its
``[frozen]`` table starts from the rebuilt 1.0 database and keeps the ports, pins and
their order, the outline, the placement of every 1.0 cell and the clock tree. It lists
the 21 gates that the patch removes. Release 1.1 is signed off on the build of run
clean-7 (commit d9c6c3c), with the macro checks derated (section 12.2), and with release
run release-3 on that build.

18. Release 1.2
---------------

Release 1.2 is the function, ports, clocks, modes and budgets of release 1.1 in an
outline about 19% smaller, at 65% starting utilization instead of 52%, still 1.6 times as
wide as tall. It is a new implementation from synthesis, selected by the flow variant
``compact`` and signed off as ``frevo_mmu_compact`` with ``signoff/frevo_mmu_compact.toml``.
The release 1.0 and 1.1 sources, scripts and settings are unchanged, and every file that
differs for 1.2 is its own (``compact/``, ``flow/compact/``). The top module keeps the name
``frevo_mmu``.

18.1 Sources
~~~~~~~~~~~~

The 1.2 sources are the 1.0 RTL and testbench with the 1.1 patches and two more patches,
which the build applies to a copy. IDENT's revision follows the release, because each
layout has its own scan chains and BIST timing, and the part number stays.

.. table:: RTL changes of release 1.2

   ==============  =========================  ================================================
   Patch           Reason                     Change
   ==============  =========================  ================================================
   compact_rtl     Software and the test      IDENT reads 0x464D0102 (revision 1.2). Nothing
                   controller tell the        else changes.
                   compact layout from 1.1
   compact_bench   The bench's expected       The reference model's IDENT value is
                   IDENT value                0x464D0102.
   layout_rtl      The layout copy only       IDENT's revision bits are zero, so that no
                                              revision bit is a constant in the layout
                                              netlist (section 18.3).
   ==============  =========================  ================================================

18.2 Outline and Budget
~~~~~~~~~~~~~~~~~~~~~~~

The outline is computed once from the layout netlist after the scan flop swap, and is
then held. Placement, the clock tree and repair close timing within it.

.. table:: Compact outline

   =================================================  ===============================
   Item                                               Value
   =================================================  ===============================
   Macros                                             7,884 um2
   Standard cells, layout netlist after scan swap     6,656 um2 (run compact-1)
   Core at 65% and 1.6:1                              22,369 um2, 189.19 x 118.24 um
   Core as built                                      190.08 x 118.80 um (22,581 um2)
   Utilization at floorplan                           64.4%
   Die, with 2.16 um margins                          194.40 x 123.12 um (23,934.5 um2)
   =================================================  ===============================

The height is raised to 118.80 um, the next multiple of 2.16 um (eight rows and 45 M4
tracks). The macros snap to the M4 track grid, and only with this height do the ITLB,
flush with the north edge, and the walk cache, flush with the south edge, both stand on
it. The width follows at 1.6:1 and is a whole number of sites. The die stays under the
limit of 24,000 um2.

The 1.0 arrangement does not fit this core. With the ITLB set back 15 um from the north
edge, 13.4 um of rows would stay between it and the walk cache, and the table store would
end 6.7 um from the east edge, which the setback rule forbids. The compact arrangement
keeps the data flow of section 14.2 and changes two things. The ITLB is flush with the
north edge, and the walk cache abuts the DTLB's data column. Neither of the two facing
sides has pins (data ``R0``, pins west; low half ``MY``, pins east), so the 15 um that 1.0
kept between them move to the east side. The width and height budgets are given in the
following tables, in core coordinates.

.. table:: Width budget, west to east

   ============================================  ===========  ===============
   Item                                          Width (um)   x (um)
   ============================================  ===========  ===============
   Setback, west port logic                      15.05        0 to 15.05
   DTLB tags, channel, data                      53.44        15.05 to 68.49
   Abutment gap                                  0.10         68.49 to 68.58
   Walk cache low half, channel, high half       86.50        68.58 to 155.08
   Miss queue (on the walk cache's corner)       6.08         153.60 to 159.68
   Table store, one track east of the queue      8.36         159.73 to 168.09
   AHB slave and BIST                            21.99        168.09 to 190.08
   ============================================  ===========  ===============

.. table:: Height budget, south to north

   ============================================  ===================  ===============
   Item                                          Height (um)          y (um)
   ============================================  ===================  ===============
   Walk cache, flush with the south edge         46.80                0 to 46.80
   Walker rows between walk cache and ITLB       28.70                46.80 to 75.50
   ITLB, two ways, flush with the north edge     43.30                75.50 to 118.80
   DTLB column: rows below, macros, rows above   16.08, 86.69, 16.03
   ============================================  ===================  ===============

The channels are sized from the buses that they carry. A 20 um channel has 555 M3 and 416
M5 tracks across its width, and each 21.6 um TLB macro edge has 450 M4 tracks for its
about 140 pins. The DTLB channel takes the 512 read data bits of its eight macros and the
ITLB channel 256. The walk cache channel takes the 512-bit bucket from both sides and the
128-bit L2 beats from the south edge, which leaves more than half of its vertical tracks
free. The walker rows, 28.7 um tall, have about 800 M2 and 600 M4 tracks for the
east-west buses between the walker, the two TLB channels, the miss queue and the table
store, about 400 wires. Global routing of the first placement in this outline had no
overflow, with at most 38% of any layer used (run compact-1).

18.3 Revision Ties
~~~~~~~~~~~~~~~~~~

A tie ORed into a revision bit that synthesis already sets to one controls nothing, so
the layout netlist is synthesised from a copy of the 1.2 sources whose revision bits are
zero (patch ``layout_rtl``). After global placement the flow adds what release 1.1 added
by ECO (section 17.3): the IDENT read decode from the AHB ports, taken past their input
buffers so that each port meets only its buffer, and the one-hot READY state bit, and for each revision bit a TIEHIx1 ``ident_revision_N_hi``, a TIELOx1
``ident_revision_N_lo`` and an AO21 ``ident_hrdata_N`` that ORs the IDENT read and the net
``ident_revision_N`` into the bit's read data register. The revision value is read from
the true 1.2 sources. The tie cells and the revision nets are ``dont_touch``.

The netlist that equivalence holds the layout to is the synthesis of the true 1.2 sources
(``files.synth``). Equivalence therefore proves both the value and that only the tie cells
carry it. The sign-off configuration lists two faults, the one-bit tie of bit 8 and the
zero-bit tie of bit 2 each moved to the other cell of its pair, and each must fail
equivalence and the bench's IDENT read on the final netlist.

18.4 Spare Cells
~~~~~~~~~~~~~~~~

The flow places the spare mix of section 17.4 in the same five clusters, at the centre of
each unit's flip-flops after global placement, with inputs tied to the cluster's TIELOx1,
``dont_touch``, and the supply pins connected before the marks are set. Detailed placement
legalizes them with the rest. The flow stops if any supply pin of a new cell is on no net.
