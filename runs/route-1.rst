route-1: Detailed Route Stops on Abutting Macros
================================================

The detailed route of cts-1 converged to eight markers and then stopped improving.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21069.   0th optimization iteration
   [INFO DRT-0199]   Number of violations = 3555.    1st
   [INFO DRT-0199]   Number of violations = 53.      3rd
   [INFO DRT-0199]   Number of violations = 8.       7th to 11th
   violation type: Metal Spacing
       srcs: inst:u_dtlb.g_way\[2\].u_tag.u_macro net:u_dtlb.g_way\[3\].u_tag.rdata\[0\]
       bbox = (33.9040, 90.0480) - (33.9280, 90.0960) on Layer M4

Every marker lies where two macros of one TLB column abut. ``rd_out[0]`` of
``fakeram7_128x64`` is its lowest pin, 48 nm above the bottom edge, and the macro below it
is an M4 obstruction up to that edge. The technology wants 72 nm between wide metal and a
wire on M4, so no route into that pin is legal. The run was stopped after 60 minutes of
detailed routing.

The macro placement now stacks the macros of a column two M4 tracks (96 nm) apart, lowers
the ITLB column by the same amount to keep its 15 um set-back, and puts placement
blockages in the new narrow gaps. The flow was run again from macro placement (route-2).
