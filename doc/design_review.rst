Frevo-MMU Design Review
=======================

Before design work the plan was reviewed by readers who had no part in it and were given
only the requirements and the plan, and every fault in the table below was shown by a
concrete case worked through it (rows R from the first reading, rows S from a second).

.. list-table:: Faults found, fixes and coverage
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Joined misses retire in their own thread's order. Six walks hold misses of threads 0
       and 7 that wait behind unstarted misses of the same threads, which wait for a slot,
       so no slot is ever freed.
     - High
     - A walk ends when its result is known. It writes done, fault and cancel into flags of
       every linked miss and frees its slot, and joins close in that cycle.
     - model walk_protocol, test=merge
   * - R2
     - Six slots finish a walk only every 5.5 to 6.2 cycles, because a slot stays busy 33 to
       37 cycles through its fill, and the L2 model put the first beat, not the last, at 24
       cycles.
     - High
     - The L2 returns the last beat 24 cycles after acceptance. The slot is freed when the
       result is known, the fill goes through a fill buffer, and every step of a first-probe
       walk is budgeted to at most 30 cycles.
     - test=workload
   * - R3
     - Both ports miss in one cycle and the miss store has one write port, so one miss is
       lost and its thread never gets a done event. Two same-cycle misses to one page also
       start two walks.
     - High
     - A two-entry flip-flop buffer ahead of the write port takes both, the instruction miss
       first. Same-cycle misses are compared for joining, and a miss with no room answers
       retry.
     - test=both_ports, model lookup_pipeline
   * - R4
     - Two walks of context C hit and a context demap of C is accepted one cycle later. It
       finds no walk in flight, a queued fill writes after the sweep has passed its set, and
       a later lookup hits the stale translation.
     - High
     - Matching walks and queued fills are cancelled. A fill already sent to its TLB is
       written, and the sweep starts only once the fill pipeline is empty, so it removes
       that fill if the demap covers it.
     - model lookup_pipeline, test=demap
   * - R5
     - BIST starts while walks run. L2 beats land in macros under test, so a good block
       reports fail, and done events are lost, so the load-store unit hangs.
     - High
     - Either start first drains the block. Ready goes low, every walk retires with its done
       events, and every L2 response is received. A run ends in the post-reset state, and a
       second start is ignored.
     - test=bist
   * - R6
     - The first AHB transfer after ``hresetn`` rises is lost, because a two-stage reset
       synchronizer keeps the slave in reset for two more cycles. The write is dropped
       although the port appears to accept it.
     - High
     - ``hresetn`` is released synchronously to ``hclk`` and drives the slave's synchronous
       reset directly. It is timed as an AHB input.
     - test=fabric_reset
   * - R7
     - With ``rst_n`` held low the core side of the handshake never acknowledges, so an AHB
       access stalls the fabric with ``hreadyout`` low indefinitely.
     - Medium
     - An access to core-domain state while the core is in reset, or with a handshake open
       when ``rst_n`` asserts, ends with an ERROR response.
     - test=core_reset
   * - R8
     - A walk between the two 32-bit halves of a configuration write reads a new base with an
       old size, and its bucket address lies outside both tables.
     - Medium
     - The low half is held in flip-flops, and the whole 64-bit word is written when the high
       half arrives.
     - test=ahb
   * - R9
     - The table store is not reset, so the first walk after power-up reads an unknown base
       and ``l2_req_addr`` is unknown. After BIST the store holds the march background.
     - Medium
     - An enable flip-flop for each thread and page size is cleared by the core reset and at
       the end of BIST and set by a configuration write. A miss with no enabled size faults
       without an L2 request.
     - four-state reset simulation, test=bist
   * - R10
     - A walk hits walk cache tag 9 while another walk writes a new bucket at index 9. The
       read returns the new bucket, so a mapped page faults.
     - Medium
     - A pending write blocks hits on its index. An assertion in the walk cache checks that
       the data read belong to the tag that hit.
     - test=faults, test=random
   * - R11
     - The IR budget counted less than half the macro power. With each macro's Liberty
       clock-pin power (1.345 pJ an edge) added, the 17 macros take about 80 mW, and a 32x46
       register file fed through narrow M5 straps drops about 3.3% alone.
     - Medium
     - The M8 straps of each rail are at most 9 um apart over every macro, and each macro's
       clock is gated while the macro is idle.
     - sign-off power and ir
   * - R12
     - The cell ceiling of 100,000 (150,000 at synthesis) is three times the planned size,
       so a netlist far above 50,000 cells passes the size check.
     - Medium
     - No change to the ceiling, which is twice the estimate because synthesis settings
       alone move the count by half. Each synthesis is counted against 50,000 cells, and
       ``WALK_SLOTS`` is set within 4 to 8 to come nearest it.
     - synthesis record in the runs table
   * - S1
     - A lookup accepted after a demap, while the sweep waits for the fill pipeline to empty,
       hits the translation that the demap removes.
     - High
     - Lookup ready falls at the edge that accepts the demap and rises after the sweep ends.
     - test=demap
   * - S2
     - A bucket cached before software wrote the missing entry into memory is used again on
       the next walk, so the repaired page fault repeats.
     - High
     - A cached bucket is used only when it holds a matching entry. Otherwise the bucket is
       read from the L2 and the cached copy is replaced.
     - test=faults
   * - S3
     - A fabric reset during a handshake cuts a transfer that the core domain has seen, so
       the table configuration can be corrupted, or a late acknowledge completes the next
       transfer.
     - Medium
     - The handshake request and its held data are reset only by the core reset, and a new
       transfer waits until the old handshake has ended.
     - test=fabric_reset
   * - S4
     - A TABLE_HI write commits with a low half that was held for another word, and writes a
       mixed entry.
     - Medium
     - The held low half carries its word index. A high half without a matching held low
       half gets ERROR and changes nothing.
     - test=ahb
   * - S5
     - ``hresetn`` asserts asynchronously into the slave's synchronous reset logic, which has
       no synchronizer, so its flip-flops can go metastable.
     - Medium
     - No design change. Both edges of ``hresetn`` must be synchronous to ``hclk``, as the
       Frevo-MMU Interface and the Frevo-MMU Integration Notes state, and the testbench
       drives it so.
     - test=fabric_reset

Release 1.1 Change
------------------

The plan of the first ECO (the identification register, spare cells and corrected timing
models on the release 1.0 layout) was reviewed in the same way, and the faults below were
shown on it (rows E).

.. list-table:: Faults found in the release 1.1 plan, fixes and coverage
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A spare flip-flop added after routing fails either way. A plain flop fails the scan
       check, a scan flop off the chains fails the chain count, a tied clock leaves an
       unclocked register, and a clocked one is a new sink of the frozen clock tree.
     - High
     - Spares are combinational only, inputs tied, ``dont_touch``. The lack of spare flops is
       stated as a limit of metal-only fixes.
     - Scan shift simulation and frozen clock tree on the ECO's final database (runs
       clean-6 and release-2)
   * - E2
     - Editing the RTL, bench and configuration in place and rebuilding 1.0 from history
       fails in a checkout without history, and a rebuilt base that differs from the
       release could be argued away.
     - High
     - The 1.0 sources and scripts stay. The change is a patch in ``eco/`` applied to a
       copy, the ECO is a script on the rebuilt 1.0 database with its own sign-off
       configuration, and the rebuilt base is compared with release-1 and signed off in the
       same run.
     - ``make base-compare``; both sign-off configurations in one ``make signoff`` (run
       clean-6, at one commit from a clean checkout)
   * - E3
     - Constant revision bits vanish in synthesis. They fold into the read data logic, and
       the flow's tie cells are merged and renamed, so no cell is left that a metal change
       can flip.
     - High
     - The RTL keeps a plain constant. The ECO builds each revision bit from a TIEHI and
       TIELO pair of fixed names, and equivalence proves the value.
     - Equivalence with the resynthesised 1.1 netlist (runs clean-6 and release-2); cells
       listed in the specification
   * - E4
     - The kept-wire route repeated the incremental round that had left 248 markers between
       kept and new wires (run eco-2), since the router moves neighbours whatever the wire
       type.
     - High
     - Held nets become special nets in a scratch session read from the DEF, the changed
       nets are routed there, and their wiring is spliced into the patched DEF. The router
       does not keep corner spacing to special wires, so the router's rule check runs on
       the built result, and the nets at its markers are routed again with obstructions
       there. Cells added and nets rerouted are bounded by goals of the ECO's
       configuration.
     - ECO run records (eco-3 to eco-8, clean-5 and clean-6) with nets rerouted, markers
       and slack; routing and DRC checks of the ECO's sign-off (runs clean-6 and release-2)
   * - E5
     - The register's write rule referred to BIST_FAIL, whose writes cross to the core
       domain and get ERROR in core reset, so the bench could not tell the right answer.
       The statement that the register's neighbours get ERROR was wrong for 0x104.
     - Medium
     - A read or write of 0x108 gets OKAY in every state and a write has no effect. 0x10C
       still gets ERROR and 0x104 is unchanged.
     - The IDENT test inside the AHB run (test=ahb) on the patched RTL and the ECO's final
       netlist (runs clean-6 and release-2)

Release 1.2 Change
------------------

The plan of the compact derivative (the 1.1 function at 65% starting utilization, with
revision ties and spare cells built by the flow, timing models exact over their load
range, and one clean build of all three releases) was reviewed in the same way before its
work began. The faults found and their coverage are given in the following table.

.. list-table:: Faults found in the release 1.2 plan, fixes and coverage
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The 1.0 macro arrangement does not fit the compact core. With the walk cache flush
       south and the ITLB set back 15 um from the north edge, 13.4 um of rows stay for the
       walker, under the 15 um rule, and the table store ends 6.7 um from the east edge.
     - High
     - A height and width budget in the specification (section 18.2) before the layout
       work. The ITLB is flush with the north edge (28.7 um of walker rows) and the walk
       cache abuts the DTLB, whose facing sides have no pins, so the table store stands
       22 um from the east edge. The compact variant has its own macro placement script.
     - Compact floorplan with 17 macros placed and the own floorplan check passing;
       placement picture and global route with no overflow (run compact-1)
   * - C2
     - A tie pair ORed into a revision bit that synthesis already sets controls nothing.
       Bits 8 and 1 of revision 1.2 are ones from synthesis, so a later metal change to
       1.4 would read 0x0106, and equivalence with the 1.2 RTL passes either way.
     - Medium
     - The layout netlist is synthesised from a copy with the revision bits at zero and the
       flow ORs in the tie pairs. ``files.synth`` is the synthesis of the true 1.2 sources.
     - Two ``[[fault]]`` cases, one-bit and zero-bit tie moved, each failing equivalence
       and the bench's IDENT read on the final netlist
   * - C3
     - Shared scripts break the released builds. A load-range comparison added to the
       shared view scripts fails the 1.1 views, a correction rewrites the 1.1 models
       unseen, and a compact setting in a shared script changes the rebuilt 1.0, so the
       1.1 ECO's frozen start and names no longer match.
     - Medium
     - No input of a 1.0 or 1.1 stage changes. The compact variant has its own settings,
       macro placement, revision and spare, and view scripts. The clean build compares
       the rebuilt 1.1 with release-2 as it compares 1.0 with release-1.
     - ``make base-compare`` and ``make eco1-base-compare`` in one clean ``make signoff``,
       with all three configurations signed off
   * - C4
     - A die of at most 24,000 um2 leaves about 1.4% of cell area over the 1.0 figure, and
       fixing the outline at the first placement that meets the targets chooses nothing,
       since hold, IR drop and DRC are not visible at placement.
     - Medium
     - The outline is computed once from the synthesis area of the 1.2 layout sources at
       65% and 1.6:1, before the first placement, and held. A change needs a reason from
       a report and stays under the ceiling.
     - The own floorplan check, holding 65% within 1% and 1.6:1, on the compact floorplan;
       the die area goal at sign-off
