clean-5: Clean Build of Release 1.1, First Try (Failed)
=======================================================

clean-5 is a ``make -k signoff ECO1_SIGNOFF_FLAGS=--record`` in a fresh clone at commit
a871e79, with an empty build folder, at 12 flow threads and 12 sign-off cores, alone on the
machine. It ran from 00:43 to 03:17 (2 hours 34 minutes) and ended with two failed
targets, so it is not the release build. (clean-4, the same target at commit 8f5a5ca, was
cut by the end of the previous session before it wrote a sign-off, and has no record.)

Base, release 1.0
-----------------

The base was rebuilt from synthesis to the final database in 64 minutes, and
``signoff run signoff/frevo_mmu.toml`` gave SIGNOFF PASS (29 passed; frozen, antenna,
rebuilt, levels and faults not applicable; record 18 of 18 against ``runs/signoff.csv``).
The reset simulation, the scan shift simulation of the 16 chains, the floorplan check, the
views, the BIST logs and the routed, group and congestion reports passed. The comparison
with release 1.0 (``scripts/base_compare.sh``) printed:

.. code-block:: text

   6_final.v                    same     b60ff4afaafb8c7e...
   6_final.spef                 differs  cdd978f2d7817188... (release 1.0: 89d0a1a9ccf25065...)
   6_final.spef without *DATE   same     34cb244e60d22d14...
   6_final.def COMPONENTS       same     9c2aacca6c992b57...
   6_final.def PINS             same     e05fe1074f11da90...
   BASE COMPARE: the rebuilt database differs from release 1.0

The netlist, the placement and the pins equal release 1.0, and the SPEF differs only in
its date line, as in run eco-3.

The hand-off figures target failed: ``scripts/handoff_figures.py`` read the clock tree
paths from ``frevo_mmu_WC.lib`` and ``frevo_mmu_BC.lib``, which the views no longer write
since each corner has a maximum and a minimum model (``_max.lib``, ``_min.lib``), and
reported 12 figures missing. The script now reads both models and fails where their tree
paths differ (54a7e71); it printed every figure on this build, and failed when one value
of the WC minimum model was changed in a copy of the views.

ECO, release 1.1
----------------

The synthesised 1.1 netlist equals that of eco-8 once the source path attributes are
removed, and the patched database, the route result, the final DEF and the final netlist
are byte-identical to eco-8's. The kept-wire route repeated eco-8 check for check: markers
31, 13, 12, 8, 5 and 0, 40.9 minutes, 25 held nets released, 52,235 held nets identical.

``signoff run signoff/frevo_mmu_eco1.toml --record`` gave SIGNOFF FAIL with 27 checks
passed, among them frozen, equivalence, the RTL check, bench, gate simulation, coverage,
mutants, slack in every mode and corner, routing, DRC and the goals (167 cells added, 21
removed, 0 moved or resized, 250 nets rerouted):

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 51 s
           fail pins: 174 supply pins are on no net of their kind (global_connect ties cells that
           were added late): ident_revision_0_hi/VDD, ident_revision_0_hi/VSS, ... and 169 more
   ERROR ir           0 of 1 items passed, 1223 s
           error run: the current of ident_revision_0_hi, ident_revision_0_lo, ident_revision_10_hi
           and 84 more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL frevo_mmu_eco1 (not signed off): 27 passed; failed: grid, ir; not applicable:
   antenna, rebuilt, levels, faults, record

The 174 pins are the VDD and VSS pins of the 87 ``dont_touch`` cells: 55 spare cells and
32 revision tie cells. ``global_connect`` skips ``dont_touch`` instances (warning
ODB-0383, printed 261 times in the log: 87 cells in each of the patch's two calls and the
final stage's call). Run eco-3 passed the grid and IR checks because its route result had
lost the ``dont_touch`` marks, so the final stage connected those cells; once the result
kept the marks, eco-4 to eco-8 had the same open pins, and they ran only the placement,
frozen, routing and DRC checks, which do not look at supply pins. The patch
(``flow/eco1.tcl``) now lifts the marks for its ``global_connect`` calls, sets them again
and stops if any supply pin of any instance is on no net (de24350). On clean-5's patched
database the new step connected all 174 pins, and with ``global_connect`` made a no-op it
stopped with "174 supply pins on no net". The patched DEF then differs from clean-5's only
in the supply nets' connections, which it writes as ``( * VDD )`` and ``( * VSS )``.

Timing is not changed by supply connections. The sign-off figures of this run (``--record``
wrote them, but the run failed and they are not the release's):

.. code-block:: text

   setup SS +51.7 ps, TT +162.2 ps, FF +201.0 ps (func and mbist)
   hold  SS +26.6 ps, TT +14.5 ps, FF +5.7 ps
   cells placed 51,306, cell area 7,120.2 um2, wire length 366,308 um, power 81.05 mW
   bench: IDENT 220 transfers, at most 0 wait states; lookup 3 cycles; BIST 2,569 cycles

The ECO's own scripts passed on its final netlist: ``RESET SIM PASS`` (201 cycles without an
unknown control output), ``SCAN SIM PASS`` (16 chains) and the floorplan check. The BIST
log target did not run, since it depends on the failed sign-off. The run was repeated as
clean-6 at de24350.
