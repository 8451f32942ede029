clean-6: Clean Build of Release 1.1
===================================

clean-6 is the release build of release 1.1: one ``make -k signoff
ECO1_SIGNOFF_FLAGS=--record`` in a fresh clone at commit de24350, with an empty build
folder, at 12 flow threads and 12 sign-off cores, alone on the machine. Every stage ran at
that commit. It ran from 03:19 to 05:44 (2 hours 25 minutes) and
ended with exit status 0: every target of ``make signoff`` passed.

Base, release 1.0
-----------------

The base was rebuilt from synthesis to the final database, and
``signoff run signoff/frevo_mmu.toml`` gave SIGNOFF PASS (29 passed; frozen, antenna,
rebuilt, levels and faults not applicable; record 18 of 18 against ``runs/signoff.csv``).
The reset simulation, the scan shift simulation of the 16 chains, the floorplan check, the
views, the BIST logs, the routed, group and congestion reports, the abstract case and the
hand-off figures passed. The comparison with release 1.0 printed:

.. code-block:: text

   6_final.v                    same     b60ff4afaafb8c7e...
   6_final.spef                 differs  51a9b1ba2482b958... (release 1.0: 89d0a1a9ccf25067...)
   6_final.spef without *DATE   same     34cb244e60d22d14...
   6_final.def COMPONENTS       same     9c2aacca6c992b57...
   6_final.def PINS             same     e05fe1074f11da90...
   BASE COMPARE: the rebuilt database differs from release 1.0

The netlist, the placement and the pins equal release 1.0, and the SPEF differs only in
its date line (``*DATE``), as in runs eco-3 and clean-5. The comparison is a record: it
prints "differs" for any difference and fails only where a file or section is missing, and
the sign-off of the rebuilt base above is what holds that base to the limits. Reading the
target after this run showed that its pipe into ``tee`` would have hidden such a failure;
the target now sets ``pipefail``, and failed on a missing results folder (a later commit,
which changes no stage of this run).

ECO, release 1.1
----------------

The patch printed:

.. code-block:: text

   ECO1 spare cluster ahb    at (204.1, 65.5) um
   ECO1 spare cluster bist   at (155.1, 69.4) um
   ECO1 spare cluster walker at (105.0, 56.4) um
   ECO1 spare cluster dtlb   at (41.2, 100.1) um
   ECO1 spare cluster itlb   at (91.1, 114.3) um
   ECO1 supply pins: every one on a net (87 dont_touch instances connected)
   ECO1 supply pins: every one on a net (87 dont_touch instances connected)
   ECO1 cells: 183 added (55 spare), 0 moved, 21 removed, 220 fillers removed, 168 fillers added
   ECO1 nets: 215 changed

The kept-wire route ran its six checks as follows (router minutes per session):

.. code-block:: text

   ECO route 1: 215 nets to route    7 markers (4.6 min)
   ECO route 2: 222 nets to route    0 markers (3.4 min)
   ECO check 1: 222 routed nets   -> 31 markers
   ECO route 3: 22 nets to route     20 markers (3.7 min)
   ECO route 4: 32 nets to route     1 marker (3.2 min)
   ECO route 5: 33 nets to route     0 markers (3.0 min)
   ECO check 2: 231 routed nets   -> 13 markers
   ECO route 6: 15 nets to route     1 marker (1.5 min)
   ECO route 7: 44 nets to route     0 markers (2.5 min)
   ECO check 3: 238 routed nets   -> 12 markers
   ECO route 8: 13 nets to route     2 markers (2.1 min)
   ECO route 9: 15 nets to route     0 markers (0.9 min)
   ECO check 4: 240 routed nets   -> 8 markers
   ECO route 10: 11 nets to route    0 markers (1.3 min)
   ECO check 5: 240 routed nets   -> 5 markers
   ECO route 11: 6 nets to route     0 markers (0.6 min)
   ECO check 6: 240 routed nets   -> 0 markers
   ECO compare: 52235 held nets identical, 0 differ; 219 of 240 listed nets wired
   ECO route with held wires done in 37.3 min, 25 held nets released

The markers went 31, 13, 12, 8, 5 and 0, as in eco-8 and clean-5, and the router took 26.8
minutes of the 37.3. The final DEF's components and nets are identical to clean-5's (and so
to eco-8's); it differs only in the supply nets' connection lists, which now take in the
spare and revision cells. The final netlist is byte-identical to clean-5's.

Sign-off of the ECO
-------------------

``signoff run signoff/frevo_mmu_eco1.toml -j 12 --record`` gave:

.. code-block:: text

   PASS  lock         2 of 2      PASS  equiv        6 of 6
   PASS  placement    4 of 4      PASS  coverage     3 of 3
   PASS  grid         7 of 7      PASS  routing      6 of 6
   PASS  size         2 of 2      PASS  bench       16 of 16
   PASS  structure    7 of 7      PASS  power        4 of 4
   PASS  parasitics   3 of 3      PASS  macros      19 of 19
   PASS  electrical  19 of 19     PASS  drc          3 of 3
   PASS  slack       54 of 54     PASS  ir           2 of 2
   PASS  corners     14 of 14     PASS  mutants      2 of 2
   PASS  crossings   10 of 10     PASS  rtl          6 of 6
   PASS  frozen       7 of 7      PASS  gatesim     24 of 24
   PASS  design      14 of 14     PASS  goals        7 of 7
   PASS  lvs          7 of 7      N/A   record       18 figures were written to runs/signoff.csv
   PASS  exceptions   3 of 3      N/A   antenna, rebuilt, levels, faults
   PASS  constrained 26 of 26
   PASS  clocks      24 of 24
   PASS  sdc         33 of 33
   SIGNOFF PASS frevo_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(The lines are the command's, set in two columns here, with the times left out.) Its
figures (``report.json``):

.. table:: Release 1.1 against release 1.0 (sign-off figures)

   ==============================  ======================  ======================
   Figure                          clean-3 (1.0)           clean-6 (1.1)
   ==============================  ======================  ======================
   Setup at SS, func and mbist     +52.2 ps                +51.7 ps
   Setup at TT / FF                +162.2 / +201.0 ps      +162.2 / +201.0 ps
   Setup at SS, shift              +4.64 ns                +4.64 ns
   Hold at SS / TT / FF            +26.6 / +14.5 / +5.6    +26.6 / +14.5 / +5.7 ps
   Port register skew, clk, SS     22.1 ps                 22.1 ps
   Clock slew at TT                17.9 ps                 18.0 ps
   Cells placed                    51,144                  51,306
   Cell area                       7,107 um2               7,120.2 um2
   Wire length                     364,979 um              366,308 um
   Power on the workload           81.1 mW                 81.05 mW
   IR drop, VDD                    0.81%                   0.81%
   Cells added / removed           n/a                     167 / 21
   Cells moved / resized           n/a                     0 / 0
   Nets rerouted                   n/a                     250
   DRC, judged rules               0                       0
   ==============================  ======================  ======================

The hold figure at FF is the same path, 5.662 ps in 1.1 against 5.6 ps as rounded in the
1.0 record. The bench on the patched RTL and the gate simulation of the final netlist read
IDENT in 220 transfers with at most 0 wait states: out of reset, in core reset, across both
edges of core reset, first after the fabric reset, and during both BIST runs, with 34 of 34
transfers of bad size, alignment or address (0x108 to 0x10C) getting the two-cycle ERROR out
of reset, in core reset and during the BIST run, and BIST_FAIL and 0x10C getting ERROR in core reset
(``frevo_mmu_ident_final.log`` among the views).

Own scripts and views
---------------------

On the ECO's final netlist ``RESET SIM PASS`` (201 cycles without an unknown control
output), ``SCAN SIM PASS`` (16 chains shifted, the release 1.0 chains, since the ECO adds
no flip-flop) and the floorplan check (0 failed) passed. ``make eco1-views`` wrote the
views of 1.1 to ``build/views_eco1/``, and the model comparison printed "Largest
difference 0.00 ps" and "Views compare ... pass" at WC and at BC, over every port group of
every edge on both clocks. The BIST logs of the gate simulation (fault-free run, 2,569
cycles; planted faults, BIST_FAIL 0x00016842 as planted) were copied beside them, and the
routed report drew the picture with the new cells marked
(``doc/images/frevo_mmu_eco1_routed.png``, byte-identical to the one drawn from eco-8). The views and their digests are listed in the
record of the release run, release-2.
