eco-7: Kept-Wire Route, Fifth Attempt (Only the Nets at the Markers Again)
=========================================================================

eco-6 routed every changed net again in each round, so the paths changed far from the
obstructions and met new held wires. The fifth attempt, at commit 6952720, routes again
only the nets that the rule check's markers name, starting from the built result, with
every other wire held, the changed nets of earlier rounds included. It ran by ``make`` on
eco-4's patched database at 12 threads, alone on the machine up to its sixth route. The
sign-off command was not run on it.

.. code-block:: text

   ECO route 1: 215 nets to route             7 markers (5.1 min) -> 7 held nets released
   ECO route 2: 222 nets to route             0 markers (3.6 min)
   ECO check: 222 routed nets in 6 boxes  ->  31 markers, 28 held nets; 31 obstructions
   ECO route 3: 22 nets to route              20 markers (3.8 min)
   ECO release: 7 obstructions in the router's way dropped, 8 held nets released
   ECO route 4: 32 nets to route              1 marker (3.9 min) -> 1 held net released
   ECO route 5: 33 nets to route              0 markers (3.2 min)
   ECO compare: 52244 held nets identical, 0 differ; 210 of 231 listed nets wired
   ECO check: 231 routed nets in 5 boxes  ->  13 markers, 8 held nets; 9 obstructions
   ECO route 6: 15 nets to route              1 marker (1.7 min): Metal Spacing, VSS and net9252, M3

The markers fell from 31 to 13 in two checks, 4 of the 13 between two changed nets, and
the route of the third round was down to 15 nets. Its single marker named only a supply
net and a routed net (``net9252``, one of the nets that the second check named), so it
gave nothing to release, and the script of 6952720 stopped there. The same route taken by
hand with all 64 iterations still had 3 markers at the 63rd, and was stopped.

Commit 08379ec dropped the obstructions within 0.5 um of such a marker. A repeat of this
run with that script, at 4 threads, gave the same markers round for round (the routes do
not depend on the thread count), and found no obstruction near the marker: the nearest
stands 1.7 um away. Its route with every iteration had 13 markers when it was stopped.
The marker is the router's, which cannot keep ``net9252`` clear of the VSS shape with all
other wires around it held. From commit 531f145, such a marker also releases the held nets
with a wire within 0.3 um of it; on this state, 52 nets have a wire within 0.5 um of it.
Run eco-8 repeats the route with that script.
