clean-7: Releases 1.0 and 1.1 Signed Off with the Macro Check Derate
=====================================================================

clean-7 rebuilt releases 1.0 and 1.1 from a fresh clone at commit d9c6c3c, with an empty
build folder, at 12 flow threads and 12 sign-off cores, and signed both off with the
macros' setup and hold checks derated by 10%. It ran from 02:19 to 05:19 (2 hours 59
minutes) and ended with exit status 0. The CI run of commit 34234a5 shared the machine
from 04:42 to 05:06, during the ECO's sign-off and views.

The make call was ``make -k`` with these targets, in this order: ``final eco1-final
eco1-signoff eco1-macro-report eco1-base-compare base-compare signoff-command
signoff-scripts views bist-log route-report group-report congestion-report
check-abstract-case handoff-figures macro-report``, with ``SIGNOFF_FLAGS=--record`` and
``ECO1_SIGNOFF_FLAGS=--record``. These are the targets of ``make signoff`` without
``compact-signoff``, since the compact derivative is not built in this run.

Cause and fix
-------------

The common constraints derated the macros' delay arcs (``-cell_delay``) and not the setup
and hold checks of their inputs, which take ``-cell_check``. Every macro input was therefore
checked against the Liberty's 50 ps at SS and at FF, while the Specification (section 12.2)
and the Integration Notes (section 5) give 55 ps. Commit d9c6c3c sets both check factors to
1.10 (OpenSTA scales hold checks by the early factor). The 1.0 and 1.1 stages pass
``MACRO_CHECK_DERATE=0`` on the flow's command line, so that they rebuild the released
layouts. Sign-off, the group and macro reports and the hand-off mode constraints apply the
derate.

Release 1.1
-----------

The ECO made the same patch as in clean-6 (183 cells added, 55 of them spares, 21
removed, 215 nets changed), and the kept-wire route routed the same nets and left the same
markers in each of its eleven routes as in clean-6, in 47.1 minutes against 40.9. ``signoff run signoff/frevo_mmu_eco1.toml --record``
printed:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 113 s
   PASS  frozen        7 of 7 items passed, 153 s
   PASS  macros       19 of 19 items passed, 1022 s
   PASS  goals         7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frevo_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst hold path of ``func`` and ``shift`` at FF is now a macro write. From the
command's ``timing/func/FF/hold.rpt``:

.. code-block:: text

   Startpoint: u_itlb.held_ctx[14]$_DFFE_PP_
   Endpoint: u_itlb.g_way[1].u_tag.u_macro
        0.0110    0.2478 ^ u_itlb.g_way[1].u_tag.u_macro/wd_in[42] (fakeram7_128x64)
                  0.0550    0.2455   library hold time
                            0.0023   slack (MET)

Its effective constraints hold ``set_timing_derate -cell_check -early 1.100000`` and
``-late 1.100000`` for each of the four macro masters. The setup reports at SS show the
macro setup checks at 55 ps in the same way.

The macro report (``make eco1-macro-report``, ``flow/report_macro_checks.tcl``) times the
final database in each mode at both corners with the derate, and again with the check
factors at 1.0:

.. code-block:: text

   func_BC   derated: worst hold    2.32 ps at u_itlb.g_way[1].u_tag.u_macro/wd_in[42]
   func_BC   library: worst hold    7.32 ps at u_itlb.g_way[1].u_tag.u_macro/wd_in[42]
   func_WC   derated: worst setup 179.12 ps at u_walk_cache.u_high.u_macro/wd_in[12]
   func_WC   library: worst setup 184.12 ps at u_walk_cache.u_high.u_macro/wd_in[12]
   mbist_BC  derated: worst hold   10.77 ps at u_walk_cache.u_low.u_macro/addr_in[0]
   mbist_BC  library: worst hold   15.77 ps at u_walk_cache.u_low.u_macro/addr_in[0]
   mbist_WC  derated: worst setup 261.79 ps at u_missq.u_store_high.u_macro/wdata_in[17]
   mbist_WC  library: worst setup 266.79 ps at u_missq.u_store_high.u_macro/wdata_in[17]

(The lines are shortened. "library" stands for "at library values".) In ``shift`` the
report finds no path into a macro, because OpenSTA passes no clock edge through a clock
gate whose enable is held. The sign-off command times those macros in ``shift``, and its
worst shift hold at FF is the same ITLB write at 2.3 ps. No input port reaches a macro input
through logic alone (``find_timing_paths -from [all_inputs]`` to the macro inputs found no
path in ``func`` or ``mbist``). The block's timing models are therefore unaffected by the
derate.

.. table:: Release 1.1 before and after the derate (sign-off figures)

   ===============================  ====================  ====================
   Figure                           clean-6               clean-7
   ===============================  ====================  ====================
   Macro input checks               50 ps                 55 ps
   Worst macro write hold, FF       +7.3 ps               +2.3 ps
   Worst macro write setup, SS      +184.1 ps             +179.1 ps
   Hold at SS / TT / FF             +26.6 / +14.5 / +5.7  +26.6 / +14.5 / +2.3
   Hold at FF, mbist                +5.7 ps               +5.7 ps
   Setup at SS / TT / FF            +51.7 / +162.2 /      +51.7 / +162.2 /
                                    +201.0 ps             +201.0 ps
   Power, IR drop (VDD)             81.05 mW, 0.81%       81.05 mW, 0.81%
   Cells, cell area, wire length    51,306, 7,120.2 um2,  the same
                                    366,308 um
   ===============================  ====================  ====================

The clean-6 macro figures are those of its database, which equals clean-7's. The hold at FF
in ``mbist`` is a flop path (``u_itlb.g_way[1].way_data[19]``), since the collar paths into
the macros have 10.8 ps in that mode. No ECO and no new layout were needed: the layout of
release 1.1 meets the derated checks as delivered.

The reset simulation (``RESET SIM PASS: 201 cycles``), the scan shift simulation (16
chains) and the floorplan check (0 failed) passed on the ECO's final netlist, and the views
comparison printed "Largest difference 0.00 ps" and "pass" at WC and at BC. The BIST and
IDENT logs of the gate simulation printed ``BENCH PASS``.

Comparison with the releases
----------------------------

.. code-block:: text

   flow/results/asap7/frevo_mmu/eco1/6_final.v               same
   flow/results/asap7/frevo_mmu/eco1/6_final.spef            differs  82e413bdee25599e... (release 1.1: 8f0d4c57f45589d9...)
   flow/results/asap7/frevo_mmu/eco1/6_final.spef without *DATE  same
   flow/results/asap7/frevo_mmu/eco1/6_final.def COMPONENTS  same
   flow/results/asap7/frevo_mmu/eco1/6_final.def PINS        same
   views_eco1/frevo_mmu_WC_max.lib, _WC_min, _BC_max, _BC_min  same
   views_eco1/frevo_mmu.lef                                  same
   BASE COMPARE: the rebuilt database differs from release 1.1

The rebuilt 1.0 base gave the same result against release 1.0: netlist, placement and pins
equal, and the SPEF equal but for its ``*DATE`` line. Against the manifest of release-2,
the views of 1.1 differ in these files:

- ``constraints/frevo_mmu_common.tcl``, and the resolved mode constraints
  ``frevo_mmu_func.sdc``, ``frevo_mmu_mbist.sdc`` and ``frevo_mmu_shift.sdc``, which now
  hold the check derate (764 bytes more each). This is the change.
- ``frevo_mmu.gds``, whose library and structure records carry the time of writing
  (2026-12-23 04:18:39), and ``frevo_mmu.spef`` by its date line.
- The three gate-simulation logs, which carry the build folder's path and the run's wall
  time.
- ``frevo_mmu.sdc`` and ``frevo_mmu_model.sdc``, at the same size (267,182 and 210,748
  bytes) with other digests. These are written by the flow's SDC writer from the 1.0
  database. Release-1 and release-2 listed different digests for them as well
  (763decb1... and 4b4b8082... for ``frevo_mmu.sdc``), on the same 1.0 database. Neither
  release's copy is kept, so the lines that differ were not read. The timing models
  written from ``frevo_mmu_model.sdc`` are byte-identical to release-2's.

Release 1.0
-----------

``signoff run signoff/frevo_mmu.toml --record`` gave SIGNOFF PASS (28 passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), with hold at FF +2.3 ps on the
same ITLB write (+5.6 ps in clean-3) and setup at SS +52.2 ps. The own scripts, the views,
the BIST logs, the routed, group and congestion reports, the abstract case and the hand-off
figures passed. The hand-off figures of the base and the ECO's group reports give the same
worst macro checks, which the Integration Notes (section 5) now quote: read setup at SS
143.3 ps (walk cache, low half), write setup at SS 179.1 ps (walk cache, high half), read
hold at FF 148.3 ps (table store) and write hold at FF 2.3 ps (ITLB tag, way 1).

Not run
-------

``compact-signoff`` was left out. The release run of 1.1 on this build is release-3.
