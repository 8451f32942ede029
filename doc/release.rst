Frevo-MMU Release Notes
=======================

Release 1.1 is the current release (section 4), signed off with the macro checks
derated by run clean-7. Sections 1 to 3 describe release 1.0, on whose layout release 1.1
is an ECO.

Release 1.0 of Frevo-MMU is the routed ASAP7 block ``frevo_mmu`` with its hand-off views,
built from commit 782a080 by a ``make -k signoff`` from a clean checkout (run clean-3) and
checked by ``signoff run signoff/frevo_mmu.toml --release`` on that build (run
release-1). Both gave SIGNOFF PASS in the
``func``, ``mbist`` and ``shift`` modes at SS, TT and FF, and the project's own scripts passed on the final
netlist: the scan shift simulation of all 16 chains, the four-state reset simulation, and
the floorplan check (M7 reservation, utilization, scan chains, Vt mix). The routed report
and the group report give the clock skew and insertion delay, and the abstract check
passed on the LEF.

1. Contents
-----------

The release consists of the following views, which ``make views`` writes to
``build/views/`` from the final database. Their sizes and SHA-256 sums for this build are
listed in the release record (``runs/release-1.rst``) and in ``manifest.txt`` beside them.

.. table:: Views

   ==================================  ========================================================
   File                                Contents
   ==================================  ========================================================
   ``frevo_mmu.gds``                   Routed layout, with the SRAM macros as empty cells
   ``frevo_mmu.lef``                   Abstract: outline, signal pins on M4 and M5, M8 and M9
                                       supply straps as pins, M1 to M6 obstructed, M7
                                       obstructed except every third track
   ``frevo_mmu_WC.lib``,               Timing models at SS and FF, each written with only its
   ``frevo_mmu_BC.lib``                corner loaded and without a driving cell on the clocks
   ``frevo_mmu.v``                     Final netlist with the 16 scan chains
   ``frevo_mmu.spef``                  Parasitics of the routed block, one extraction for
                                       both corners
   ``frevo_mmu.sdc``                   The flow's final constraints (``func``)
   ``frevo_mmu_func.sdc``,             Block constraints of each mode, with the reference
   ``frevo_mmu_mbist.sdc``,            registers of the port budgets resolved to pins
   ``frevo_mmu_shift.sdc``
   ``constraints/``                    The mode constraints as written, which need the
                                       sign-off installation's clock arrival helper
   ``frevo_mmu_model.sdc``             The constraints from which the models were written
   ``frevo_mmu_scan.txt``              The 16 chains with their ports, lengths, order and
                                       lockup latches
   ``frevo_mmu_bist_final.log``,       The BIST runs of the final netlist, fault-free and
   ``frevo_mmu_bist_fault_final.log``  with planted faults, from the gate simulation
   ``manifest.txt``                    Size and SHA-256 of every view
   ==================================  ========================================================

2. Targets
----------

The following table gives every target of the specification with its figure in this
release. All figures are from run clean-3.

.. table:: Targets and figures

   ======================================  ========================  =================================
   Target                                  Limit                     Figure
   ======================================  ========================  =================================
   Core clock, SS, 5% OCV, three modes     setup and hold met        SS setup +52.2 ps, FF hold +5.6 ps
   Lookup latency                          at most 5 cycles          3 cycles
   Tag path in one cycle                   setup met                 +365.1 ps at SS (func, mbist)
   Walk interval, L2 line in 24 cycles     at most 5.5 cycles        4.99 cycles
   BIST run over 17 macros                 at most 20,000 cycles     2,569 cycles
   Standard cells                          about 50,000              51,144 placed
   Die area                                at most 29,628 um2        29,627.4 um2
   Utilization and aspect                  52%, 1.6:1                51.9% at floorplan, 1.6:1
   Static IR drop                          at most 3% per rail       0.81% VDD, 0.69% VSS
   SLVT cells                              at most 32%               6.9%
   Signal layers                           M1 to M7, every third     1,128 of 3,382 M7 tracks open
                                           M7 track left open
   Scan chains                             16, within 10 flops       482 to 483 flops
   Slew                                    at most 320 ps            265.1 ps
   Port register skew, clk                 at most 62.5 ps           22.1 ps
   Clock slew at TT                        at most 60 ps             17.9 ps
   Power on the workload                   reported                  81.1 mW (estimate)
   ======================================  ========================  =================================

Figures that rest on the macros' typical-only timing views are estimates: the timing of
paths through the macros, and the macros' power and IR drop.

3. Open Items
-------------

The following items stay open in this release.

- Keeping the wires of untouched nets in the ECO stage (``ECO_ROUTE=keep``) left 248
  markers on this block (run eco-2). The ECO stage routes the whole block again.
- The Liberty models leave the 5% derate out of their setup and hold values, by up to
  22.9 ps at SS. The chip must keep that margin or time the block flat.
- The DRC deck runs on 62 of the 308 windows that the sign-off command samples.
- The control mutant 91 is argued equivalent and has no failing run.

4. Release 1.1
--------------

Release 1.1 adds the read-only identification register IDENT at AHB address 0x108, which
reads 0x464D0101 (part number 0x464D, revision 1.1) with OKAY and no wait state in every
state of the core domain, core reset and BIST runs included; a write has no effect, and
0x10C and 0x104 answer as before (Frevo-MMU Interface, section 6.2). Software and the
core's test controller can now read which block and revision they talk to. It is made as
an ECO on the release 1.0 layout, with the RTL and bench changes as patches in ``eco/``,
the netlist patch ``flow/eco1.tcl`` on the 1.0 routed database, the kept-wire route
``flow/eco_route_keep.tcl``, and the ECO's own sign-off configuration
``signoff/frevo_mmu_eco1.toml`` (Frevo-MMU Specification, section 17). The ECO also adds 55
combinational spare cells in five clusters, and 16 tie pairs from which the revision bits
can be changed in metal only.

Release 1.1 is built from commit de24350 by run clean-6, one ``make -k signoff
ECO1_SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder at that
single commit. It rebuilt release 1.0 and signed it off, compared it with release 1.0,
applied the ECO and signed that off; both configurations gave SIGNOFF PASS in ``func``,
``mbist`` and ``shift`` at SS, TT and FF, and ``signoff/pending`` was empty. The release
run ``signoff run signoff/frevo_mmu_eco1.toml --release`` on that build (run release-2)
gave SIGNOFF PASS. Its views, with their sizes and SHA-256, are listed in
``runs/release-2.rst``.

The sign-off now derates the setup and hold checks of the macro inputs by 10%, as the
Specification (section 12.2) states, so each is checked at 55 ps in place of the Liberty's
50 ps (commit d9c6c3c). Release 1.1 is signed off again under these checks by run clean-7,
which rebuilt 1.0 and 1.1 from a clean checkout at that commit with the same netlist,
placement, pins, SPEF (but its date line), Liberty models and LEF as the releases. Both
configurations gave SIGNOFF PASS in ``func``, ``mbist`` and ``shift`` at SS, TT and FF, and
the release run on that build (run release-3) gave SIGNOFF PASS. The layout needed no
change. The worst macro write hold at FF, the ITLB tag of way 1, went from 7.3 ps to
2.3 ps, and it is now the block's worst hold path. The hand-off views of 1.1 from this build
differ from release-2's only in the constraint files, which carry the new derate, and in
dates, paths and the flow's written SDC (``runs/clean-7.rst``). The views of this build,
with their sizes and SHA-256, are listed in ``runs/release-3.rst``.

.. table:: Release 1.1 figures (runs clean-6 and clean-7)

   ================================  ==========================================
   Figure                            Value
   ================================  ==========================================
   Rebuilt 1.0 database              netlist, placement and pins equal to
                                     release-1, SPEF equal but for its date line
   Cells added, removed              167 by the sign-off count (the patch made
                                     183 cells besides fillers, 55 of them
                                     spares), 21 (gates left without a load)
   Cells moved, resized              0, 0
   Nets rerouted                     250 by the sign-off count; the route
                                     listed 240 (215 changed, 25 held nets
                                     released)
   Wires kept                        52,235 nets byte-identical to the patched
                                     1.0 database
   Router rule check markers         31, 13, 12, 8, 5, 0 over six checks
   Route time at 12 threads          40.9 min
   Setup at SS, func and mbist       +51.7 ps (release 1.0: +52.2 ps)
   Hold at SS / TT / FF              +26.6 / +14.5 / +2.3 ps with the
                                     macro checks derated (clean-7),
                                     +5.7 ps at FF before (clean-6)
   Equivalence with the 1.1 RTL      pass
   Bench, coverage, mutants          pass (IDENT: 220 transfers, no wait state)
   Routing and DRC                   pass, no marker
   ================================  ==========================================

The timing models are corrected from 1.1 on. OpenSTA's model writer leaves out the
sign-off derate and the output pin wire, and gives the longest clock-to-output for the
shortest. The views now hold a maximum and a minimum model for each corner
(``frevo_mmu_WC_max.lib``, ``frevo_mmu_WC_min.lib``, ``frevo_mmu_BC_max.lib``,
``frevo_mmu_BC_min.lib``), and the comparison of every port group of every edge on both
clocks finds no arc more optimistic than the block: the largest difference is 0.00 ps at
SS and at FF (run clean-6). The 1.0 models were up to 34.5 ps optimistic in setup, 23.3 ps
in hold, 6.4 ps in maximum and 20.3 ps in minimum clock-to-output at SS, and 20.6, 13.6,
9.0 and 10.5 ps at FF.

The following items stay open in release 1.1.

- The route does not keep every untouched wire: the held nets that the router's markers
  named (25, two of them clock nets) were routed again, since the router keeps no corner
  spacing to held wires. The counts are within the ECO's goals.
- The models' clock-to-output is exact at the 10 fF of the comparison; at other loads it
  can be optimistic by a few picoseconds (Frevo-MMU Integration Notes, section 5).
- There are no spare flip-flops, so a metal-only fix cannot add a register stage.
- The DRC deck runs on 62 of the 308 windows that the sign-off command samples.
- The control mutant 91 is argued equivalent and has no failing run.
