script-trials: Flow Scripts Before the RTL Existed
==================================================

The floorplan, grid and constraint scripts were first run on a throw-away netlist with the
block's ports, the 17 macros under their instance names and filler logic, while the RTL was
being written. That netlist is not part of the project, and none of its figures describe
the design. These runs fixed the following faults in the scripts.

.. table:: Script faults found before the first synthesis

   ==========================================  ==============================================  ===============================================
   Tool lines                                  Cause                                           Fix
   ==========================================  ==============================================  ===============================================
   ``PDN-0001`` twice, 23.6 GB after 30 min    The hook called ``pdngen`` and the flow did     The hook only defines the grids. The supply
                                               too, so the grid was built twice                check moved to ``flow/supply_check.tcl``
   ``PDN-0114`` width 0.0720 not valid on M5   0.072 um is no legal M5 width                   M5 straps are 0.12 um
   ``PDN-0179`` unable to repair channels      Via stacks landed on reserved M7 tracks         Straps centred between reserved tracks, one
                                                                                               column of cuts with a cut pitch of 0.078 um
   ``MPL-0041`` overlap after snapping         ``place_macro`` snaps to tracks by up to        Each placement reads back the placed box, and a
                                               half a track                                    set-back asks for 15.048 um
   One unconstrained endpoint at the reset     ``rst_n`` had a bound but no input delay        Input delay 0 against ``clk``, bound kept
   synchronizer
   SE slew of 41 ns                            ``scan_en`` is held by case analysis, so the    ``flow/resize.tcl`` frees it for the
                                               resizer skipped it                              electrical repair only
   ``GUI-0078`` failed to write image          No offscreen rendering here                     ``flow/layout_image.py`` draws with KLayout
   ==========================================  ==============================================  ===============================================
