eco-5: Kept-Wire Route, Third Attempt (Release on the Rule Check)
================================================================

Cause of the eco-4 errors: in the route session every held net is a special net, and the
detailed router keeps plain spacing to special wires but does not check corner spacing
against them. Once the result is built, every net is regular again. The router's own rule
check (``drt::check_drc``), run on a box around the changed nets of the eco-4 result, gave
the same 31 corner spacing markers, on the same net pairs, as the sign-off command's
routing check of eco-4.

Third attempt, at commit fc0b5fe: after the route is built, the rule check runs on boxes a
micron around every routed net's wires. Each held net that a marker pairs with a routed
net is released, and the changed nets are routed again with it, for up to three checks
(``ECO_CHECK_ROUNDS``, ``ECO_CHECK_ACTION=release``). It ran ``flow/eco_route_keep.tcl``
by ``make`` on eco-4's patched database (same patch, same 1.1 synthesis), in a work folder
of its own, at 12 threads. The sign-off command was not run on it.

.. code-block:: text

   ECO export: 215 nets to route, 52259 nets held
   ECO route: 7 markers                                   (8.9 min, 10 iterations)
   ECO route: 0 markers                                   (7 held nets released)
   ECO check: 222 routed nets in 6 boxes -> 31 markers, 28 held nets
   ECO route: 0 markers                                   (8.4 min, 28 more released)
   ECO compare: 52225 held nets identical, 0 differ; 229 of 250 listed nets wired
   ECO check: 250 routed nets in 5 boxes -> 30 markers, 24 held nets
              (27 Corner Spacing, 3 Lef58EolKeepOut)

The released nets, routed again beside other held wires, met new held wires at their
corners: 31 markers became 30 after 28 more nets were released, with new pairs each time
(for instance ``net6550`` against ``net7200``, ``ident_revision_2`` against ``net6163``).
Releasing moves the fault outward without removing it, and each round adds about 25
rerouted nets. The run was stopped during the third route, and this attempt is recorded as
failed. The check's first-round marker list equalled sign-off's, so the check itself serves
the next attempt (run eco-6).

.. table:: Third attempt by check round

   ===========  ==============  ============  ==================  ==========
   Check round  Routed nets     Markers       Held nets named     Route time
   ===========  ==============  ============  ==================  ==========
   1            222             31            28                  8.9 + 7.1
   2            250             30            24                  8.4
   ===========  ==============  ============  ==================  ==========

Route times are in minutes; the first check's route is two router sessions (10 iterations,
then the route after the release of 7 nets).
