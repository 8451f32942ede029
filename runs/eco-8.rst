eco-8: Kept-Wire Route, Sixth Attempt (Neighbours of a Stuck Marker Released)
============================================================================

eco-8 ran the route of commit 531f145 by ``make`` on eco-4's patched database, at 12
threads, alone on the machine: after each rule check only the nets at its markers are
routed again from the built result, with obstructions at the markers (eco-7), and a router
marker that names nothing to release (the marker against VSS where eco-7 stopped) releases
the held nets with a wire within 0.3 um of it. Its six checks ran as follows.

.. code-block:: text

   ECO route 1: 215 nets to route    7 markers (5.7 min) -> 7 held nets released
   ECO route 2: 222 nets to route    0 markers (3.9 min)
   ECO check 1: 222 routed nets   -> 31 markers, 31 obstructions
   ECO route 3: 22 nets to route     20 markers (4.2 min) -> 7 obstructions dropped, 8 released
   ECO route 4: 32 nets to route     1 marker (3.6 min) -> 1 released
   ECO route 5: 33 nets to route     0 markers (3.3 min)
   ECO check 2: 231 routed nets   -> 13 markers, 9 obstructions
   ECO route 6: 15 nets to route     1 marker (1.8 min), against VSS: the 29 held nets
                                     within 0.3 um are routed again, 7 of them released
   ECO route 7: 44 nets to route     0 markers (2.7 min)
   ECO check 3: 238 routed nets   -> 12 markers, 6 obstructions
   ECO route 8: 13 nets to route     2 markers (2.1 min) -> 2 obstructions dropped, 2 released
   ECO route 9: 15 nets to route     0 markers (1.0 min)
   ECO check 4: 240 routed nets   -> 8 markers, 4 obstructions
   ECO route 10: 11 nets to route    0 markers (1.2 min)
   ECO check 5: 240 routed nets   -> 5 markers, 2 obstructions
   ECO route 11: 6 nets to route     0 markers (0.7 min)
   ECO check 6: 240 routed nets   -> 0 markers
   ECO compare: 52235 held nets identical, 0 differ; 219 of 240 listed nets wired
   ECO route with held wires done in 40.9 min, 25 held nets released

The markers went 31, 13, 12, 8, 5 and 0, with no marker left on any routed net at the
sixth and last check that ``eco/eco.mk`` allows. 240 nets were routed (215 changed, 25
held nets released, among them the clock nets ``hclk`` and ``clknet_leaf_361_clk``); the
wires of the other 52,235 nets are identical to the patched
database's. The 21 listed nets without a wire have a single pin (spare and tie outputs).
The route took 40.9 minutes in all; the router itself 30.2 minutes over eleven sessions.

The final stage (``do-6_report do-gds``) then ran on the result, and ``signoff run`` with
the ECO configuration's paths set to this work folder and only ``placement``, ``frozen``,
``routing``, ``drc`` and ``goals``, at 8 cores beside the clean build. The other checks,
timing among them, were not run on it.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 22 s
   PASS  frozen       7 of 7 items passed, 107 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  drc          3 of 3 items passed, 405 s
   ERROR goals        4 of 7 items passed, 0 s
         error bench_lookup_latency_cycles: this run measured no figure ...

The three goals that fail are the bench figures of the locked limits, which a run without
the bench does not measure; the ECO's own goals passed. The sign-off counts 167 cells added,
21 removed, none moved or resized, 250 nets rerouted (goal: at most 300), no router
violation and no DRC violation in the sampled windows. So the kept-wire route keeps the
wires of every untouched net but 25 and passes the routing check and the DRC deck, which
eco-3 and eco-4 failed on corner spacing. ``doc/images/frevo_mmu_eco1_routed.png`` is drawn
from this run's final database (new cells in magenta).
