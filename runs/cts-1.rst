cts-1: Clock Tree, Hold and Global Route
========================================

This run built the clock trees on the placed block of place-1, repaired setup and hold at
both the slow (WC) and fast (BC) corners, repaired hold in the shift mode, and routed
globally (8 threads). It settled four things, each found on a trial tree first.

Hold stuck on a chain head
--------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 2529 endpoints with hold violations.
      2750 |  0 | 3669 | 0 | +1.8% | -165.148 |  -8529.332 | u_walk_cache.bucket_tag[1291]$_DFFE_PP_/SI

The worst endpoint was the first flop of a chain. The port buffers are inserted before the
chains are stitched, so ``scan_in[1]`` reached the flop's SI with no cell between, and hold
repair cannot add delay behind a port. ``flow/scan_stitch.tcl`` now gives every scan input
its own ``BUFx2`` at the pin, and the path was repaired with the rest.

Branch points moved off the walk cache
--------------------------------------

The tree builder moved the branch points of the south-east quarter, which fall on the walk
cache macro, to the macro's west edge, so leaf buffers were driven over 50 to 75 um of wire.
The following table compares trial trees on the placed block (BUFx12, clock wires at M5's
19 ohm/um, macro clock pins held off).

.. table:: Trial clock trees

   ==========================  ================  ================  ==================  =========
   Tree                        Latency WC (ps)   Latency BC (ps)   Hold WC / BC (ps)   WNS (ps)
   ==========================  ================  ================  ==================  =========
   Obstruction aware           283 to 391        176 to 257        -95 / -73           +51
   ``-no_obstruction_aware``   286 to 353        177 to 225        -51 / -36           +59
   ==========================  ================  ================  ==================  =========

The flow builds the tree with ``-no_obstruction_aware`` and ``BUFx12_ASAP7_75t_L``, and
detailed placement moves each buffer off the macro to the nearest row.

Clock tree at both corners
--------------------------

``flow/cts_prepare.tcl`` holds the 20 macro clock pins off the tree, and
``flow/post_cts.tcl`` connects them again, reads the constraints with the tree built and
repairs at WC and BC with a 10 ps hold margin.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"  Sinks 8102  Leaf buffers 671  Path depth 5 - 6
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1207 endpoints with hold violations.
   final |  0 | 2190 | 0 | +1.1% |  10.003 |      0.000 | u_itlb.way_valid[208]$_SDFFE_PP0P_/SI
   worst slack max 8.11 / worst slack min 9.70

The macros are clocked 50 to 120 ps after their flops at WC, because the tree builder puts
the 20 macro clock gates on a macro tree of their own. This costs hold buffers on the macro
inputs. A trial with one gate a leaf crashed the tree builder (signal 11 in
``writeClockNetsToDb``), and the offset is left open.

Hold in scan shift
------------------

The functional constraints false-path hold between ``clk`` and ``hclk``, but the shift mode
times both clocks together, and the ``hclk`` tree reaches its flops about 200 ps earlier.

.. code-block:: text

   u_ahb.u_request_sync.sync_stage1$_DFF_P_/D   345.87  163.46  -182.41 (VIOLATED)   WC

``flow/shift_hold.tcl`` reads the shift constraints in a session of its own after the tree
and repairs hold only. It inserted 920 hold buffers, and hold slack in shift is 10 ps at
both corners.

Global route
------------

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Overflow
   M5     592366     93941  15.86%     0
   M6     484026     57762  11.93%     0
   M7     338331      5201   1.54%     0
   [INFO GRT-0018] Total wirelength: 495996 um
   [INFO RSZ-0094] Found 247 endpoints with setup violations.
       0* | ... | -106.914 | ... | u_missq.entry_state\[27\]$_SDFFE_PP0P_/D
   final | ... |    1.838 | ... | u_walker.fill_pa\[3\]\[2\]$_DFFE_PP_/D

Global routing had no overflow with the platform's layer adjustments, so none was changed.
M5 and M6 carry 16% and 12% of their capacity. One net feeding 247 endpoints took setup to
-106.9 ps with global route parasitics, and one buffer mended it.
