eco-3: Release 1.1 ECO on the Rebuilt Release 1.0 Database
===========================================================

The release 1.0 database was rebuilt with ``make final`` from a clean checkout of commit
ccf5f97 (build ``rebase``, 12 threads), compared with the release-1 record and signed off
with ``signoff/frevo_mmu.toml``. The ECO stages then ran on that build while the checkout
advanced: the patch at commit 679189b, the route with the release rounds of 36620ea, the
final stage, ``signoff run signoff/frevo_mmu_eco1.toml`` and the 1.1 views at 679189b. It
is a development run, not the single clean ``make signoff`` that release 1.1 needs.

Rebuilt base
------------

``scripts/base_compare.sh`` gave the following lines. The netlist, the placement and the
pins equal release 1.0. The SPEF differs only in its ``*DATE`` line, which the writer
stamps with the time of writing (07:25 for release-1, 15:40 here), and equals it without
that line. The placed and clock tree databases (``3_place.odb``, ``4_cts.odb``) were also
byte-identical to clean-3's.

.. code-block:: text

   6_final.v                    same     b60ff4afaafb8c7e5ea7d328ce9100ab1827c4c4c3504db524c1cd89012bc069
   6_final.spef                 differs  d7e0f324... (release 1.0: 89d0a1a9...)
   6_final.spef without *DATE   same     34cb244e60d22d14fc6d3e79832716827ad40525f2ffffb28a7c64f4a2db6b01
   6_final.def COMPONENTS       same     9c2aacca6c992b571da315c94064a515e2b72eb9cc7fc26d302b73d71fd38437
   6_final.def PINS             same     e05fe1074f11da901022a18020a471f5ce880d299394d15cfbca0468e3966de8

The script failed with a message when a result file was missing (run before the final
stage had ended), and it reported the whole SPEF as differing, so it was seen to fail on
both kinds of bad input. The base sign-off gave SIGNOFF PASS, 29 checks passed, with the
figures of clean-3 (setup +52.2 ps at SS, hold +5.6 ps at FF, 81.1 mW).

Netlist patch
-------------

``flow/eco1.tcl`` printed the following. The fan-in cones of ``state[0]``, ``state[2]``,
``hreadyout`` and ``hresp`` were copied from the resynthesised 1.1 netlist (63 gates, 43
cone inputs), the read data got the IDENT term (10 decode gates, 7 OR2 for the part
number, 16 AO21 for the revision bits) and 16 revision tie pairs, and 55 spare cells went
into five clusters. Slack before is the flow's own extraction of the 1.0 database with
both corners loaded.

.. code-block:: text

   ECO1 slack before: setup 48.6 ps (WC), hold 7.3 ps (BC)
   ECO1 output nets of unnamed registers renamed: 5
   ECO1 spares: 55 cells in 5 clusters, 4.96 um2
   ECO1 dead gates removed: 21
   ECO1 fillers removed under new cells: 220
   ECO1 cells: 183 added (55 spare), 0 moved, 21 removed, 220 fillers removed, 137 fillers added
   ECO1 nets: 215 changed

An earlier version of the patch added terms in front of the four state machine registers
instead of copying their cones. Equivalence with the 1.1 netlist then failed on
``hreadyout``, ``hresp`` and ``state[2]``: the 1.1 netlist's one-hot next-state logic ORs
the branches of every set state bit, so in states with two bits set it differs from any
term added to the 1.0 function. It also failed on 288 miss queue and 12 walker registers.
The 1.1 synthesis names five unnamed miss queue registers differently (``_88632_`` for
1.0's ``_89236_``, with the same fan-in) and reuses their old output net names for other
registers, so the check paired ``_89236_`` with the wrong register by its net name.
Renaming the output nets of the unnamed registers in the patch removed all 300, and
copying the cones removed the last three. Equivalence then passed on the patched
database.

Kept-wire route
---------------

Attempt 1, every other net held. ``flow/eco_route_keep.tcl`` made the 52,259 held nets
special (1,150,169 shapes) in a session read from the DEF and routed the 215 changed nets.
The router's markers went 539, 174, 96, 23, 13, 13, 7, 7, 6, 6 and then stayed between 6
and 28 over 55 iterations (about 37 minutes at 12 threads). They stood between new wires
and held wires that the router may not move. The run was stopped as not converging.

Attempt 2, held nets released by marker. The route stops after 10 iterations, the held nets
that a marker names lose their wires and join the routed list, and the route runs again,
for at most three rounds. One release was needed.

.. code-block:: text

   ECO route: 6 markers
   ... held nets among them: _29016_ _05102_ clknet_leaf_360_clk {hwdata[27]} net5585 net8320
   ECO route: 0 markers
   ECO splice: 221 listed nets replaced, 200 with wiring, 0 vias added
   ECO compare: 52254 held nets identical, 0 differ; 200 of 221 listed nets wired
   ECO route with held wires done in 17.6 min, 6 held nets released

The 21 listed nets without wiring have fewer than two pins in the result, as counted on the
final database: they are the nets that the removed gates left. One released net is a leaf net of the clock tree.

Sign-off of the ECO
-------------------

``signoff run signoff/frevo_mmu_eco1.toml`` on the result gave SIGNOFF FAIL with 26 checks
passed, among them equivalence with the 1.1 netlist, the RTL check against the patched RTL,
the bench on the RTL and both netlists (the IDENT checks in the ahb run), coverage,
mutants, slack in every mode and corner, crossings, LVS, power and IR drop. Four failed:

.. code-block:: text

   FAIL  frozen       fail placement: 21 changes: _84523_ (removed), _84524_ (removed) ... and 16 more
                      fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  drc          fail rule/FIN.W.2: 40 of 'Min. horizontal width of WELL : 108nm' at (212.62, 84.96) ...
                      fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
                      fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
                      fail rule/WELL.W.1: 4 of 'Min. horizontal width of WELL : 108nm' ...
   FAIL  routing      fail rules/Corner_Spacing/M2: 16 ... _05189_ and spare_dtlb_tielo_y at 40.956 99.837 um ...
                      fail rules/Corner_Spacing/M3: 19 ... _00058_ and eco1_copy__22433_ at 212.031 69.720 um ...
   ERROR record       runs/signoff.csv has no row for frevo_mmu_eco1

- frozen: the sign-off command does not count fillers, and the configuration listed the
  fillers instead of the 21 removed gates. The configuration now lists the gates, and the
  frozen check then passed on this build (7 of 7 items, 167 cells added, 0 moved, 21
  removed, 0 resized, 231 nets rerouted, within the goals of 200 and 240).
- drc, well width: the 21 removed gates left empty sites, which broke the well in the
  AHB slave's rows (for instance three sites at x = 212.652 um in row 306). The patch now
  fills what a removed gate leaves as it fills what a removed filler leaves. Run again in
  eco-4, which had no well error.
- drc and routing, corner spacing: 35 corner-to-corner spacing errors on M2 and M3, each
  between a new net and a held or released net (spare tie nets, the copied cones, the
  revision nets). The router keeps spacing to the held special wires but not corner
  spacing, which the full routes of release 1.0 never broke. This is attempt 2's failure.
- record: the ECO configuration has no row in ``runs/signoff.csv`` yet. It gets one from
  the release run with ``--record``.

.. table:: Timing and figures before and after the ECO (sign-off, except the flow's line)

   ==========================  ====================  ====================
   Figure                      Release 1.0 (base)    eco-3
   ==========================  ====================  ====================
   Setup, SS, func and mbist   +52.2 ps              +51.4 ps
   Setup, TT / FF              +162.2 / +201.0 ps    +162.6 / +200.9 ps
   Hold, SS / TT / FF          +26.6 / +14.5 / +5.6  +26.6 / +14.5 / +5.6
   Setup, SS, shift            +4.64 ns              +4.64 ns
   Flow, setup WC / hold BC    +48.6 / +7.3 ps       not run
   Cell area                   7,107 um2             7,120 um2
   Power on the workload       81.05 mW              81.05 mW
   IR drop, VDD                0.81%                 0.81%
   Cells added / removed       n/a                   167 / 21 (sign-off count)
   Cells moved / resized       n/a                   0 / 0
   Nets rerouted               n/a                   231
   Router markers              n/a                   0 (35 corner spacing at sign-off)
   ==========================  ====================  ====================

The 1.1 views (``make eco1-views``) were written from this database, and both model
comparisons passed with 0.00 ps as the largest difference. A layout picture with the new
cells marked was drawn from this database; ``doc/images/frevo_mmu_eco1_routed.png`` now
shows run eco-8's route of the same cells.

Found on the way and fixed: the route ran with the version of ``flow/eco_route_keep.tcl``
of 16:08, whose result, built from a DEF, had lost the ``dont_touch`` of the spare and
revision cells and the LOCKED status of the tap cells. The committed version copies both
back, with the block's properties, and checks the held wires against the patched database
as well. A ``git pull`` in the build's checkout made the routed report's target start the
route again, which was stopped before it wrote anything.

A repair of attempt 2's result in a regular session (every wire a regular one, so that the
router would see corner spacing) was tried as a start of a third attempt: ``global_route``
then ``detailed_route`` on the routed result. It stopped before routing, since the global
router makes no guides for nets that already have wires:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     0
   [ERROR DRT-0626] Guide loading failed.

It is not counted as an attempt. Open: a third attempt must keep corner spacing to the held
wires, for instance by releasing, after a clean round, the held nets whose wires pass
within the corner spacing of a new wire and routing again, or by giving the router guides
for the routed nets so that it can repair the result as regular wiring. The release run of 1.1 (one clean ``make signoff`` at a
single commit and ``--release``) has not been made.
