route-2: First GDS and Sign-off of Timing and Layout
====================================================

The flow was run again from macro placement with the macro columns stacked two M4 tracks
apart (route-1). Detailed routing converged, fill and the merged GDS followed, and the
sign-off command checked timing and layout on the final database
(``signoff run signoff/frevo_mmu.toml --only timing,layout -j 8``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20435.   0th optimization iteration
   [INFO DRT-0199]   Number of violations = 2673.    2nd
   [INFO DRT-0199]   Number of violations = 101.     3rd
   [INFO DRT-0199]   Number of violations = 0.

The sign-off run gave the following results.

.. table:: Sign-off of timing and layout on route-2

   ============  ======  ===================================================================
   Check         Status  Figures
   ============  ======  ===================================================================
   placement     pass    52,127 cells, 54.0% of the core with taps and repair buffers
   routing       pass    0 router violations, 395,776 um of wire, 2,949 um on M7
   grid, macros  pass
   power         pass    81.1 mW on the workload run, 63.4 mW of it in the macros
   ir            pass    0.64% (4.5 mV)
   clocks        pass    latency 306 ps, skew 75 ps, port skew 23 ps, clock slew 51 ps at TT
   sdc           pass
   slack         fail    setup -37.1 ps at SS in func and mbist, 38 endpoints, -0.50 ns in
                         all. Hold +1.1 ps (FF). Shift meets setup and hold.
   electrical    fail    91 pins over the 320 ps slew limit at SS, worst the macro clock
                         gates' outputs (387 ps). 15 scan_out ports with no port buffer.
   antenna       n/a     ASAP7 has no antenna rules
   ============  ======  ===================================================================

.. code-block:: text

   setup/func/SS | -0.037141 ns (at least 0), u_walker.cache_pick[1]$_SDFF_PP0_/QN to
   u_walker.fill_va[4][11]$_DFFE_PP_/D; 38 of 16949 endpoints miss, by 0.5004 ns in all
   slew/func/SS | 91 pins over; worst u_table_cfg.u_store.u_read_gate.u_cell/GCLK 0.3875 ns

The setup misses are on the walk cache bucket compare into the fill buffer, the path that
was worst at placement (+103 ps there). The slew misses are the clock gates in front of the
macro clock pins, which the tree builder puts on a macro tree of their own (cts-1), and the
scan outputs, whose port buffers were inserted before the chains were stitched.

The GDS was merged (6_1_merged.gds), but the flow's copy to 6_final.gds was not made, so
DRC and LVS, gate simulation, equivalence and crossings were not run. The own scripts were
not run on the final netlist. The setup, slew and port buffer misses are open.
