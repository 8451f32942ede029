place-1: Placement on the Designed Floorplan
============================================

This run took the RTL of synth-1 through floorplan, scan stitching, global and detailed
placement (``make place place-report``, 4 threads). It is the first run whose figures
describe the design, and it settled the power grid pitch and the scan chain order.

Results
-------

The floorplan, scan and CI checks printed:

.. code-block:: text

   Floorplan: cells 6739 um2, macros 7884 um2, core 212.112 x 132.570 um, utilization 52.0%
   Routing: 1128 of 3382 M7 tracks reserved
   Scan: 16 chains of 478 to 479 flops, 8 lockup latches
   CI checks: 0 failures, 17 macros
   check_floorplan: 0 failed

Placed timing in the func mode at SS (0.63 V, 100 C), with ideal clocks, placement
parasitics, 40 ps and 8 ps of uncertainty, 5% derates and 10% on the macros, with scan
flops and the 20 clock gates in place:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 87.98
   worst slack min -10.37

The worst setup endpoints are given in the following table.

.. table:: Worst setup paths, placed

   ==========================  ============================  ==========  ==============================
   Startpoint                  Endpoint                      Slack (ps)  Logic
   ==========================  ============================  ==========  ==============================
   ``u_bist.done``             ``bist_done``                 88.0        output, 900 ps budget
   ``u_missq.entry_link``      ``scan_out[12]``              89.6        chain end to the east edge
   ``l2_req_ready``            ``u_walker.slot_state``       96.8        input, 650 ps budget, 8 stages
   ``u_walker.cache_pick[1]``  ``u_walker.fill_ctx[5][5]``   103.0       bucket compare into fill buffer
   ==========================  ============================  ==========  ==============================

The worst hold slack of -10.4 ps is on scan shift paths, which are repaired after the clock
tree. The layout picture in the README is this run's.

Power grid
----------

``analyze_power_grid`` on the placed block, with the specification's macro power added to
each macro's Liberty power at default activity and every M9 strap as a source, showed that
the register files drop most. This is an estimate, not the sign-off figure.

.. code-block:: text

   M5 5.376 um, M8 8.64 um:   Percentage drop : 5.84 % (VDD), 4.78 % (VSS)
     u_missq.u_store_high.u_macro  0.593228 V

Four grids were tried on the same database, with the following worst drops on VDD.

.. table:: Grid pitch against static drop (estimate)

   =========  =========  ==========
   M5 pitch   M8 pitch   Worst drop
   =========  =========  ==========
   5.376 um   8.64 um    5.84%
   2.688 um   8.64 um    3.12%
   5.376 um   4.32 um    3.69%
   2.688 um   4.32 um    1.91%
   =========  =========  ==========

The M5 straps are now 2.688 um apart and the M8 straps 4.32 um, which gave 1.64% on VDD and
1.35% on VSS in this run. The straps cost about 12% of the M5 tracks. A grid made denser only
over the register files would cost less, and was not tried.

Scan chain order
----------------

A trial of the clock tree on the earlier chain order read the constraints again after the
tree and reported:

.. code-block:: text

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
      0* ... -121.952 ... u_ahb.hrdata\[27\]$_SDFF_PP0_/SI

A chain that began with ``hclk`` flops took ``scan_in`` (900 ps after the mean ``clk``
arrival) straight into an ``hclk`` flop, which the 1250 ps crossing bound then missed. Every
chain now begins and ends on ``clk`` flops, with a ``DLLx1`` lockup latch at each change of
clock (8 in all), and each synchronizer's first stage sits right before its second stage.

Not run
-------

Routing, timing with extracted parasitics and the FF corner were not part of this run.
