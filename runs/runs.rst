Frevo-MMU Runs
==============

Each run of the flow that decided something has a record in this folder. The table gives
the stage reached and the main figures. WNS is the worst setup slack at SS, and hold the
worst hold slack over the corners repaired.

.. table:: Runs

   =============  ===============  ========  ========  =========  ========  =====  =======  ==================
   Run            Stage            WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells    Record
   =============  ===============  ========  ========  =========  ========  =====  =======  ==================
   script-trials  floorplan        n/a       n/a       n/a        n/a       n/a    n/a      script-trials.rst
   synth-1        synthesis        n/a       n/a       n/a        n/a       n/a    49,358   synth-1.rst
   place-1        placement        +88       0         -10.4      n/a       n/a    49,358   place-1.rst
   cts-1          global route     +1.8      0         +9.7       0         n/a    52,033   cts-1.rst
   route-1        detailed route   n/a       n/a       n/a        0         8      52,033   route-1.rst
   route-2        GDS, sign-off    -37.1     -500      +1.1       0         0      52,127   route-2.rst
   route-3        GDS, sign-off    +1.4      0         -3.7       0         0      n/a      route-3.rst
   signoff-1      whole sign-off   +1.4      0         -3.7       0         n/a    52,432   signoff-1.rst
   eco-1          ECO, stopped     +1.4      0         -3.7       n/a       n/a    52,519   eco-1.rst
   clean-1        make signoff     +2.2      0         +7.5       0         1,083  52,519   clean-1.rst
   clean-2        make signoff     -11.1     -52.9     +7.4       0         0      51,944   clean-2.rst
   grid-1         reading clean-2  n/a       n/a       n/a        0         n/a    51,944   grid-1.rst
   route-4        detailed route   +46.4     0         +5.4       0         0      51,120   route-4.rst
   eco-2          ECO, stopped     +40.0     0         +6.4       0         248    n/a      eco-2.rst
   clean-3        make signoff     +52.2     0         +5.6       0         0      51,144   clean-3.rst
   release-1      release run      +52.2     0         +5.6       0         0      51,144   release-1.rst
   eco-3          ECO sign-off     +51.4     0         +5.6       0         56     51,290   eco-3.rst
   eco-4          ECO, layout      n/a       n/a       n/a        0         6      51,290   eco-4.rst
   eco-5          ECO route        n/a       n/a       n/a        n/a       30     51,290   eco-5.rst
   eco-6          ECO route        n/a       n/a       n/a        n/a       22     51,290   eco-6.rst
   eco-7          ECO route        n/a       n/a       n/a        n/a       13     51,290   eco-7.rst
   eco-8          ECO, layout      n/a       n/a       n/a        n/a       0      51,306   eco-8.rst
   clean-5        make signoff     +51.7     0         +5.7       n/a       0      51,306   clean-5.rst
   clean-6        make signoff     +51.7     0         +5.7       n/a       0      51,306   clean-6.rst
   release-2      release run      +51.7     0         +5.7       n/a       0      51,306   release-2.rst
   compact-1      GDS, sign-off    +34.7     0         +7.8       0         0      n/a      compact-1.rst
   clean-7        make signoff     +51.7     0         +2.3       n/a       0      51,306   clean-7.rst
   release-3      release run      +51.7     0         +2.3       n/a       0      51,306   release-3.rst
   =============  ===============  ========  ========  =========  ========  =====  =======  ==================

Placed figures use ideal clocks and placement parasitics, cts-1 global route parasitics,
and route-2 the sign-off command's extraction and corners. Hold is repaired only after the clock tree. The core is 212.11 by 132.57 um in
every run from place-1 on. Cells are the synthesized standard cells up to place-1, and the
instances that the detailed placer reports after that, taps and repair buffers included.

From signoff-1 on, DRC counts the markers of the sign-off command's deck in the windows
that it samples, and earlier the detailed router's own markers. signoff-1 ran on the
route-3 database, whose GDS had lost its routing, so its DRC count is not given. eco-1
gives the figures before its repair. ``signoff.csv`` in this folder is written by
``signoff run signoff/frevo_mmu.toml --record``, on the clean-1 build, with the wire
length and the excepted endpoints recorded again on the clean-2 build, and every figure
recorded again on the clean-3 build. route-4 and eco-2 give the flow's own extracted
timing with both corners loaded, and eco-2 its figures before the repair and the router's
markers after it.

eco-3 gives the sign-off figures of the release 1.1 ECO on the rebuilt release 1.0
database (``signoff/frevo_mmu_eco1.toml``), and its cells are clean-3's with the 167 that
the sign-off command counts as added and less the 21 it counts as removed. Its DRC count
is the deck's 12 corner spacing and 44 well width errors; the router itself left none.
eco-4 ran only the placement, frozen, routing and DRC checks, and its DRC count is the
deck's 6 corner spacing errors.
eco-5, eco-6 and eco-7 tried a third, fourth and fifth kept-wire route and were stopped; their DRC
counts are the router's own rule check (markers on routed nets after the second check),
and the sign-off command did not run on them.
eco-8 ran the route to the end and then only the placement, frozen, routing, DRC and goals
checks of the ECO's configuration; its DRC count is the deck's, and its cells the sign-off
command's placed count.

clean-5, clean-6 and release-2 give the sign-off figures of release 1.1
(``signoff/frevo_mmu_eco1.toml``) on the ECO's final database; its route has no global
route, so overflow is not given. clean-5 failed the grid and IR checks. clean-7 and
release-3 give them again with the macro checks derated to 55 ps, on the same layout, and
clean-7's sign-off of the rebuilt base gave +52.2 ps of setup and +2.3 ps of hold. The rows
of ``frevo_mmu`` and ``frevo_mmu_eco1`` in ``signoff.csv`` were recorded again on the
clean-7 build.

compact-1 gives the flow's figures of the second compact build after its ECO stage (both
corners loaded), before the macro checks were derated. Its sign-off passed every check but
record, and its placed cell count was not taken.
