signoff-1: First Whole Sign-off Run, on the route-3 Database
============================================================

The whole sign-off was run once on the route-3 database, with every group
(``signoff run signoff/frevo_mmu.toml -j 6``, 35 minutes). Besides the hold and slew misses
known from route-3, it found three new failure classes.

.. code-block:: text

   FAIL  crossings    7 of 11 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.u_sync.q (clk)
                to u_ahb.u_core_reset_sync.sync_stage1 (hclk)
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
           fail synchroniser/u_core_reset.u_sync.sync_stage2: matches no crossing ...
   FAIL  lvs          5 of 7 items passed
           fail gds/wires: 1311720 wires, vias or pins of the database are missing from the GDS
           fail opens: 53645 of 53648 nets open
   FAIL  drc          2 of 21 items passed
           fail gds/wires: 1311720 wires, vias or pins of the database are missing from the GDS
           fail rule/M2.A.1: 21432 of 'Min. area of M2 : 504nm2' ...
   ERROR record       runs/signoff.csv has no row for frevo_mmu
   SIGNOFF FAIL frevo_mmu (not signed off): 23 passed; failed: crossings, drc, lvs, record;
     open: slack, electrical

The following table gives the cause and the fix of each class.

.. table:: Failure classes of signoff-1

   ==========  ========================================================  ===========================
   Check       Cause                                                     Fix
   ==========  ========================================================  ===========================
   crossings   The synchronized core reset leaves ``mmu_sync`` on its    Listed as a reset crossing
               output ``q``, so the entry on ``sync_stage2`` matched     from ``u_core_reset.u_sync.q``
               nothing. Shift mode is not searched, so the shift entry   in func and mbist; the shift
               for ``rst_n`` matched nothing either.                     entry is removed.
   lvs, drc    The GDS merge read a KLayout technology file whose LEF    None needed in the flow. A
               paths pointed to the objects of a flow variant that had   clean build writes the file
               been renamed, so every via was unknown and the routing    afresh (clean-1).
               was lost from the GDS.
   record      No run had been recorded yet.                             A recorded run of the clean
                                                                         build (clean-1).
   ==========  ========================================================  ===========================

The other groups passed: bench (16 items), gatesim (24 items, every bench run on the
synthesized and the final netlist, the BIST run included), equivalence, rtl, structure,
design, coverage, mutants (27 of 30 and 16 of 20, with survivors 0, 11 and 23, and 91, 93,
94 and 105 in control logic), goals (lookup latency 3 cycles, walk interval 4.99 cycles,
BIST 2,569 cycles), placement, routing, grid, macros, parasitics, power (81.0 mW), IR drop,
clocks, constraints and exceptions. ``faults``, ``frozen``, ``rebuilt`` and ``levels`` had
nothing to judge, and the kit has no antenna rules.

The project's own scripts were also run on the route-3 final netlist. The reset and scan
simulations first failed to compile, because the macro clock gates are ``ICGx4`` cells,
which had no simulation model. With the model both passed: no unknown control output in
201 cycles after reset, and all 16 chains of 477 to 480 flops shifted. The floorplan and
scan check passed on the final database (SLVT 10.6% of 52,432 cells).
