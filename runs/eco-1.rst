eco-1: First ECO on the Routed Database, Stopped
================================================

The ECO stage (``flow/eco.tcl``) was first run on the route-3 database. It extracted the
routed block, read the parasitics for both corners and repaired against them:

.. code-block:: text

   [INFO RSZ-0034] Found 53 slew violations.
   [INFO RSZ-0038] Inserted 40 buffers in 53 nets.
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   ECO: 88 cells new, resized or moved, 0 removed; 173 nets changed, 86 of them lose their wires

The counts are against the margins of the stage (20% slew, 8 ps hold, 10 ps setup), and
the worst setup path before repair had +1.4 ps, as in sign-off. The 88 cells were
legalized with every other cell locked, with a largest move of 12.9 um.

Only the 86 changed nets lost their wires, and the detailed route was started on the rest
as they were. The router then routed every net along its guide again with the old wires
in place, and its first pass counted far more markers than the plain route of route-3:

.. code-block:: text

   route-3, 0th optimization iteration:   Completing 10% with 0 violations ... 20843 at its end
   eco-1,   0th optimization iteration:   Completing 40% with 847103 violations.
                                          Completing 60% with 1348417 violations.

The run was stopped at 70% of the first pass, at 26.6 GB. The stage now removes every
signal wire after the incremental global route and routes the block again along the
updated guides, which takes as long as the routing stage (54 minutes at 8 threads). No
figure of a repaired and routed block came from this run.
