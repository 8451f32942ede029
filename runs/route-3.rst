route-3: Scan Port Buffers, Macro Clock Gates and Setup Margin
==============================================================

This run repaired the three failure classes of route-2 in the flow and was checked with
``signoff run signoff/frevo_mmu.toml --only timing,layout -j 8``.

- Every scan port gets a ``BUFx2`` after stitching, outputs as well as inputs.
- The 20 macro clock gates are swapped to ``ICGx4`` (``ICGx1`` gave 387 ps edges), kept off
  the tree, and hung after it on the net that feeds their nearest leaf buffer.
- The route stage repairs with a 40 ps setup margin, since global route estimates were
  about 39 ps optimistic in both runs, and ``SLEW_MARGIN`` is 20.
- ``GDS_ALLOW_EMPTY`` is read as one regular expression, so it is now
  ``fakeram7_.*|fakeregfile_.*`` and the macros without layout no longer stop the merge.

.. code-block:: text

   FAIL  electrical   slew/{func,mbist,shift}/SS: 7 pins over; worst _70908_/B 0.3241 ns (at most 0.32)
   FAIL  slack        hold/{func,mbist,shift}/FF: -0.003694 ns, u_walker.slot_pa[2][26]/QN to
                      u_walker.slot_even_beat[0][73]/SI; 2 of 16938 endpoints
   figures: cell_area_um2=7218.2 wire_length_um=3.9375e+05 power_mw=81.021
            setup_slack_ns=0.001446 hold_slack_ns=-0.003694
   SIGNOFF FAIL frevo_mmu (not signed off): 12 passed; failed: slack, electrical

The following table compares the two runs.

.. table:: route-2 against route-3

   ==========================  ==================  =================
   Figure                      route-2             route-3
   ==========================  ==================  =================
   Setup at SS                 -37.1 ps, 38 paths  +1.4 ps
   Hold                        +1.1 ps (FF)        -3.7 ps (FF), 2
   Pins over the slew limit    91, worst 387 ps    7, worst 324 ps
   scan_out without a buffer   15                  0
   Power                       81.1 mW             81.0 mW
   ==========================  ==================  =================

Detailed routing converged to no violation in 7 iterations (54 minutes at 8 threads), and
global routing had no overflow at 20.7% usage. The macros are still clocked about 60 ps
after their flops at SS. DRC, LVS and the checks outside timing and layout were not run.
The two hold misses and the seven slew pins are open, and are the first work of an ECO on
this routed database.
