clean-3: Closing Run from a Clean Checkout
==========================================

clean-3 is the release build. It was run in a fresh clone with an empty build folder, at 12
flow threads and 12 sign-off cores, as a series of make invocations on the one build while
the checkout advanced from commit 6d7633a to 782a080. Each stage ran from the commit that
was checked out when it started, and no later commit changed an input of a stage that had
already run, except two that were checked as follows.

.. table:: Stages of clean-3 and their commits

   =====================================  ========  ==========================================
   Stages                                 Commit    Note
   =====================================  ========  ==========================================
   Synthesis to clock tree (make cts)     6d7633a   The RTL assertion was rewritten in
                                                    3e93e65; synthesis of that RTL gave a
                                                    byte-identical netlist (cmp), and its file
                                                    date was set back so that make kept the
                                                    stages
   Global route, detailed route           3e93e65
   ECO, first try (keep wires)            f1d8031   Left 248 markers (run eco-2), removed
   ECO (full route), fill, GDS            6de1af6
   Sign-off with --record                 aecabd5   Gate simulation failed from random state
                                                    seed 3, a bench fault fixed in 782a080
   make -k signoff                        782a080   The whole target list
   Routed report, hand-off figures        218972c   Run again after a report fix
   =====================================  ========  ==========================================

The RTL holds the walker change of route-4, and the macro clock gates hang on the tree
nets that bring each macro to the median flop arrival. The tree stage met setup by 17.8
ps with hold at 9.8 ps, global route by 47.9 ps after repair with a 40 ps margin, and
detailed routing took 37 minutes with no violation. On the extracted routing, before the
ECO, setup was +40.0 ps at WC and hold +6.4 ps at BC (flow constraints, both corners
loaded). The ECO added 8 hold buffers and 13 slew buffers and resized one cell, routed
the block again in 37 minutes with no marker, and left +48.6 ps and +7.3 ps.

Sign-off gave these figures on the final database (run with ``--record``). Its worst setup
path at SS is the ``l2_req_ready`` input into the L2 request address register, which the
south edge's input budget of 650 ps leaves 600 ps inside the block:

.. code-block:: text

                              0.6500    0.9504 ^ input external delay
     1    9.2249    0.0386    0.0195    0.9699 ^ l2_req_ready (in)
     1    6.6100    0.0571    0.0553    1.0252 ^ hold9154/Y (BUFx2_ASAP7_75t_R)
    15   21.4997    0.1217    0.0610    1.1272 ^ _67361_/Y (OR2x2_ASAP7_75t_SL)
     5    5.9787    0.0972    0.1004    1.2276 ^ _74044_/Y (AND3x1_ASAP7_75t_R)
    32   41.1827    0.0895    0.0523    1.3051 v place5604/Y (BUFx5_ASAP7_75t_L)
                    0.0215    0.0000    1.4094 ^ u_walker.l2_req_addr[31]$_SDFFE_PP0P_/D
                                        0.0522   slack (MET)

.. table:: clean-2 against clean-3 (sign-off figures)

   ==============================  ======================  ======================
   Figure                          clean-2                 clean-3
   ==============================  ======================  ======================
   Setup at SS, func and mbist     -11.1 ps, 12 paths      +52.2 ps
   Setup at SS, shift              +4.7 ns                 +4.64 ns
   Hold at FF (every mode)         +7.4 ps                 +5.6 ps
   Hold at TT                      n/a                     +14.5 ps
   Worst slew                      302.1 ps (SS)           265.1 ps (SS)
   Port register skew, clk, SS     16.8 ps                 22.1 ps
   Clock slew at TT                22.5 ps                 17.9 ps
   Macro clock pins, SS            319 to 342 ps           293 to 317 ps
   Flop clock pins, SS             264 to 303 ps           282 to 325 ps
   Cells placed                    51,944                  51,144
   Cell area                       7,168 um2               7,107 um2
   Wire length                     375,160 um              364,979 um
   Power on the workload           80.9 mW                 81.1 mW
   IR drop, VDD and VSS            0.81%, 0.69%            0.81%, 0.69%
   DRC, judged rules               0                       0
   ==============================  ======================  ======================

The macro and flop arrivals are those of the group report (``flow/report_groups.tcl``) at
SS in func. The tag path has +365.1 ps of setup at SS and +252.3 ps of hold at FF in func
and in mbist.

The layer use and the worst paths' routes were read by ``flow/report_congestion.tcl``. M5
carries 7.2% and M6 10.4% of their free tracks, global routing has no overflow on any
layer, and the ``l2_req_ready`` net routes at 0.97 times its pin spread.

.. code-block:: text

   Layer  Dir   Tracks    Length   Supply  Reserve    Macro  Chopped    Routed    Usage
   M2     H       3438     729.2     9.7%     0.0%    28.1%    13.4%      81.4    18.0%
   M3     V       5892     781.1     0.9%     0.0%    28.1%    10.0%     129.4    23.4%
   M4     H       2762     585.9     1.3%     0.0%    28.4%    31.1%      72.6    17.6%
   M5     V       4419     585.8    17.9%     0.0%     0.0%    17.9%      34.7     7.2%
   M6     H       2071     439.3     2.4%     0.0%     0.0%    32.4%      44.4    10.4%
   M7     V       3314     439.3     1.3%    33.3%     0.0%    42.8%       1.2     0.4%

The sign-off run with ``--record`` failed the gate simulation of the final netlist in every
run from random state seed 3, with ``hreadyout`` low from cycle 11. The bench's AHB master
cleared its fabric reset count in its own initial block after the bench had set it, so
``hresetn`` never reached the block from that state. The count is now set at its
declaration (782a080), and the runs that failed passed on the same netlist. It also failed
the stale pending row of the setup miss, which was removed.

``make -k signoff`` at 782a080 gave SIGNOFF PASS (29 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable), and the reset simulation, the scan shift
simulation of all 16 chains and the floorplan and scan check passed on the final netlist.
The views, the BIST logs, the group and congestion reports and the abstract case passed
too. The hand-off figures target failed: the routed report had already been run once on
this build by hand, and it appends to its timing file, so the script found four clock
sections for two corners. The report now removes the file first (218972c), and the routed
report and the hand-off figures then passed on this build.

Every call of ``make final`` merges the GDS again. The merge of 08:52 differed from that of
08:35 only in the dates of its 197 library and structure records (compared record by
record); the other merges were not compared. The sign-off of ``make signoff`` read the
merge of 08:15, and the views and the release run the merge of 08:35, whose SHA-256 the
manifest gives.
