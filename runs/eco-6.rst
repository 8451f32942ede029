eco-6: Kept-Wire Route, Fourth Attempt (Obstructions at the Corners)
===================================================================

eco-5 showed that releasing the held nets at the rule check's markers moves the errors
outward. The fourth attempt, at commit e6e65b3, leaves those held nets in place: each
marker of the rule check on the built route becomes an obstruction in the route session,
covering the gap between the two corners widened by 10 nm on each side, and the changed
nets are routed again, all of them, from the patched database (``ECO_CHECK_ACTION=block``,
up to four checks). An obstruction that the router cannot pass (a marker against it after
10 iterations) is dropped and the held net at its corner released. The obstructions exist
only in the route session; the splice takes only the changed nets' wiring. It ran by
``make`` on eco-4's patched database at 4 threads, beside a clean build, and the sign-off
command was not run on it.

.. code-block:: text

   ECO route: 7 markers -> 7 held nets released -> 0 markers
   ECO check: 222 routed nets in 6 boxes -> 31 markers, 28 held nets
   ECO check 1: 31 obstructions added for the next route
   ECO route: 17 markers (10 iterations), against obstructions beside new cells' pins
   ECO release: 6 obstructions in the router's way dropped
   ECO release: round 1 releases 7 held nets
   ECO route: 25 obstructions, 0 markers
   ECO check: 229 routed nets in 5 boxes -> 22 markers, 17 held nets
              (18 Corner Spacing, 3 Lef58EolKeepOut, 1 Metal Spacing)

The markers fell from 31 to 22, and none of the 22 pairs is one of the first 31: with every changed net
routed again from scratch, the paths change far from any obstruction and meet other held
wires at their corners. Six obstructions stood beside the pins of spare tie cells and of
copied cone gates, which the router could not reach past. The run was stopped during the
third route (47 obstructions), since rerouting every changed net in each round cannot
settle. Router times at 4 threads: 13.1, 8.2, 14.2 and 10.1 minutes for the four routes.

The next attempt (run eco-7) routes again only the nets that the markers name, from the
built result, with every other wire held, the changed nets of earlier rounds included.
