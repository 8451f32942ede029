clean-1: First make signoff from a Clean Checkout
=================================================

``make -k signoff`` was run in a fresh clone with an empty build folder, at 8 flow threads.
It rebuilt every stage from synthesis to GDS, the ECO stage included, ran the whole
sign-off (``signoff run signoff/frevo_mmu.toml -j 8``), the project's own scripts on the
final netlist and the hand-off views, in 177 minutes. The clone started at commit ba04b4c
and was brought to commit e08493e while the run was under way, each time before the
changed file was first read: the ECO script before the ECO stage, the cell models of the
gate-level simulations before the own scripts, and the testbench before the sign-off
command. The routed report and the layout picture were made afterwards with
``make route-report``, which the Makefile of commit ba04b4c did not yet call.

Synthesis, floorplan, placement and the clock tree gave databases identical to those of
route-3 (the same SHA-1 for 1_2_yosys.v, 2_floorplan.odb, 3_place.odb, 4_cts.odb and
scan_chains.txt), so the flow repeats exactly at a fixed thread count.

The following table gives the time of each stage.

.. table:: Stage times of clean-1

   =======================  ==========
   Stage                    Time
   =======================  ==========
   Synthesis                2:23
   Floorplan and grid       0:55
   Placement                8:02
   Clock tree, shift hold   3:18
   Global route             9:58
   Detailed route           55:26
   ECO                      58:22
   Fill, report, GDS        4:46
   Sign-off command         about 30
   Own scripts, views       about 4
   =======================  ==========

ECO
---

The ECO stage read the parasitics extracted from the routed block for both corners. At
its margins (20% slew, 8 ps hold, 10 ps setup) it inserted 40 buffers on 53 slew nets and
47 hold buffers, and changed one cell's Vt for setup. The two SI pins that missed hold in
route-3 were among the hold repairs:

.. code-block:: text

   before  u_walker.slot_even_beat[0][73]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  195.42  191.73   -3.69 (VIOLATED)
   before  u_walker.slot_even_beat[1][40]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  195.10  194.77   -0.33 (VIOLATED)
   after   u_walker.slot_even_beat[4][82]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  182.44  189.99    7.55 (MET)
   ECO: 88 cells new, resized or moved; wires of 53559 nets removed
   [INFO DRT-0199]   Number of violations = 20748.   (0th optimization iteration)
   [INFO DRT-0199]   Number of violations = 0.       (6th)

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*/SS: nothing fails under the pending row ...: remove the row
   FAIL  slack        54 of 55 items passed
           fail pending/hold/*/FF: nothing fails under the pending row ...: remove the row
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 1083 of 'Max. vertical width of M6 : 640nm' at (110.70, 59.40) ...
   ERROR record       runs/signoff.csv has no row for frevo_mmu
   SIGNOFF FAIL frevo_mmu (not signed off): 25 passed; failed: drc, slack, electrical, record

Every timing and electrical item passed in all three modes at SS, TT and FF. Slack and
electrical failed only because their pending rows from route-3 no longer had anything
under them. The following table compares the two databases.

.. table:: route-3 against clean-1 (sign-off figures)

   ==========================  ==================  ====================
   Figure                      route-3             clean-1
   ==========================  ==================  ====================
   Setup at SS                 +1.4 ps             +2.2 ps
   Hold at FF                  -3.7 ps, 2 SI pins  +7.5 ps
   Worst slew at SS            324.1 ps, 7 over    290.1 ps, none over
   Cell area                   7,218 um2           7,226 um2
   Wire length                 393,750 um          392,810 um
   Power on the workload       81.0 mW             81.0 mW
   IR drop                     0.64%               0.64% (VDD), 0.53% (VSS)
   Port skew at SS, clk        not read            27.7 ps (at most 62.5)
   DRC                         not run             1,083 M6.W.2 markers
   ==========================  ==================  ====================

The DRC markers are the M6 pads of the supply via stacks from M5 to M8. Under each 1.2 um
M8 strap, pdngen made a stack of 15 rows of cuts whose M6 pad is 1.146 um tall, against
the deck's limit of 0.64 um for M6. The grid now caps the stack at seven rows, which gives
0.522 um pads at the floorplan stage (commit 21f6021). The deck ran on 62 of the die's
308 windows, as the command samples them, so other windows were not checked.

The own scripts passed on the final netlist: the reset simulation (201 cycles without an
unknown control output), the scan shift through all 16 chains of 477 to 480 flops, and
the floorplan and scan check (SLVT 10.6% of 52,519 cells, 1,128 reserved M7 tracks, 0
missing). The routed report gives a clock insertion delay of 238 to 373 ps at WC, with
the macros last, and 135 ps of skew between flops and macros.
