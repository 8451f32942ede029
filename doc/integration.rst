Frevo-MMU Integration Notes
===========================

Frevo-MMU is the memory management unit of one core. It is a flat hard block in ASAP7 with
17 SRAM macros, clocked at 800 MHz by the core clock and at 500 MHz by the fabric clock on
its AHB-Lite port. Its core is about 210 um wide (east-west) and 132 um tall, and the
outline is fixed at RTL freeze from the measured synthesis area (Frevo-MMU Specification,
section 14.1). These notes give what the chip must provide and respect. The ports and
registers are specified in the Frevo-MMU Interface.

The figures of the routed block come from run clean-3, the release build, and are marked
with it. They are printed by ``scripts/handoff_figures.py`` from the build folder of that
run and its sign-off record. The sign-off of run clean-3 is described in its run record.
The sign-off of this build and the release run are given in the Frevo-MMU Release Notes.

1. Clocks
---------

The block takes two clocks, which are asynchronous to each other.

.. table:: Clocks

   ==========  ==========  ===========================================================
   Port        Frequency   Requirement
   ==========  ==========  ===========================================================
   ``clk``     800 MHz     Core clock. Must run while ``rst_n`` is low, because the
                           reset is synchronized and every reset is synchronous.
   ``hclk``    500 MHz     Fabric clock, asynchronous to ``clk``. Must run while
                           ``hresetn`` is low.
   ==========  ==========  ===========================================================

In scan shift both clocks come from the tester at 100 MHz (10 ns) and are timed together.

Each clock pin drives the block's own tree. The chip's tree must balance the block's clock
pins against its other sinks with the insertion delays below. The tree path is the one that
the timing models carry (``min_clock_tree_path`` and ``max_clock_tree_path``, without the
port's driver and derates). The register arrival is that of sign-off in ``func``, from the
clock edge at the driver of the clock port, and the port budgets of section 3 count from its
mean. The skew is the spread of the register arrival.

.. table:: Insertion delay and skew (run clean-3)

   ========  ======  ==========  ==========  ========  ========  ========  ========
   Clock     Corner  Tree path   Tree path   Register  Register  Register  Register
                     min (ps)    max (ps)    min (ps)  mean      max (ps)  skew
                                                       (ps)                (ps)
   ========  ======  ==========  ==========  ========  ========  ========  ========
   ``clk``   SS      241.8       292.7       263.7     280.7     304.5     40.9
   ``clk``   FF      156.5       191.5       165.9     178.9     194.5     28.6
   ``hclk``  SS      66.4        83.5        79.0      85.4      93.0      14.0
   ``hclk``  FF      40.2        55.6        46.1      53.2      58.3      12.3
   ========  ======  ==========  ==========  ========  ========  ========  ========

The routed report, which includes the macros, gives the latest clock pins of ``clk`` at
325.1 ps at SS and 208.2 ps at FF. The port registers of the block have a skew of 22.1 ps in
sign-off.

2. Resets
---------

Each reset acts on its own domain alone. What each does in mid-traffic is given in the
Frevo-MMU Interface, section 10.

.. table:: Resets

   ============  ===========  ===============================================================
   Port          Active       Requirement
   ============  ===========  ===============================================================
   ``rst_n``     Low          Asynchronous. Synchronized inside by two ``clk`` flip-flops.
                              Must stay low for at least 16 ``clk`` cycles (Frevo-MMU
                              Interface, section 2).
   ``hresetn``   Low          Both edges synchronous to ``hclk``, from the core's reset
                              synchronizer on ``hclk``, arriving within the AHB input budget
                              of 900 ps. It is the slave's synchronous reset with no
                              synchronizer inside.
   ============  ===========  ===============================================================

An ``hresetn`` that asserts asynchronously can make the slave's flip-flops metastable,
so it must come from a synchronizer on ``hclk`` like its release. With ``test_mode`` high
the block takes its core reset straight from ``rst_n``.

The reset paths were timed as follows in ``func``. The ``rst_n`` figure comes from the group
report, and the ``hresetn`` figures from sign-off.

.. table:: Reset timing (run clean-3)

   ============  ==================================  ===============  ===============
   Port          Constraint                          Setup slack at   Hold slack at
                                                     SS (ps)          FF (ps)
   ============  ==================================  ===============  ===============
   ``rst_n``     At most 1250 ps, no hold check      805.7            Not checked
   ``hresetn``   Input delay 900 ps on ``hclk``      568.9            21.8
   ============  ==================================  ===============  ===============

3. Port Budgets
---------------

3.1 Pins
~~~~~~~~

The block is 216.432 um wide and 136.890 um tall. Its signal pins are placed by edge as
follows in the LEF abstract. The span is that of the pin centres along the edge, measured
from the block's south-west corner, and no two pin centres on an edge are closer than
0.096 um.

.. table:: Pins by edge (run clean-3)

   ========  ===============================================  =====  =====  ======================
   Edge      Ports                                            Pins   Layer  Span (um)
   ========  ===============================================  =====  =====  ======================
   North     ``if_*``                                         128    M5     x 72.588 to 176.844
   West      ``ls_*``, ``clk``, ``rst_n``                     184    M4     y 44.556 to 133.932
   South     ``l2_*``                                         178    M5     x 3.660 to 167.052
   East      ``hclk``, ``hresetn``, AHB-Lite, ``scan_*``,     124    M4     y 0.780 to 125.004
             ``test_mode``, ``bist_*``
   ========  ===============================================  =====  =====  ======================

3.2 Budgets
~~~~~~~~~~~

Every port except the clocks and resets is registered at the block boundary. The budgets
are input and output delays against the mean clock arrival at the block's port registers
(section 1). They are as follows in the ``func`` and ``mbist`` modes.

.. table:: Port budgets

   ========  ===============================================  ========  ==========  ===========
   Edge      Ports                                            Clock     Input (ps)  Output (ps)
   ========  ===============================================  ========  ==========  ===========
   North     ``if_*`` (instruction lookup)                    ``clk``   450         500
   West      ``ls_*`` (data lookup and demap)                 ``clk``   500         550
   South     ``l2_*`` (L2 request and response)               ``clk``   650         650
   East      ``h*`` (AHB-Lite)                                ``hclk``  900         900
   East      ``scan_*``, ``bist_*``, ``test_mode``            ``clk``   900         900
   ========  ===============================================  ========  ==========  ===========

In the ``shift`` mode every port has 900 ps of input and output delay against the 10 ns
shift clock. ``rst_n`` enters only the reset synchronizer and is bounded to one core
period (1.25 ns). In every mode each input is driven by ``BUFx4_ASAP7_75t_L`` and each
output drives 10 fF. The chip must hold its side of every port to these figures.

3.3 Use of the Budgets
~~~~~~~~~~~~~~~~~~~~~~

The time inside the block is the period less the budget (Frevo-MMU Specification, section
12.3). The block uses that time less its worst setup slack at SS, taken over ``func`` and
``mbist``. The slacks come from the group report on the final database, which times every
path that starts or ends at the ports of an edge. All figures are in ps.

.. table:: Use of the port budgets at SS (run clean-3)

   ========  ========  ======  ======  ======  ======  ======  ======  ======  ======
   Edge      Clock     In      In      In      In      Out     Out     Out     Out
                       budget  inside  slack   used    budget  inside  slack   used
   ========  ========  ======  ======  ======  ======  ======  ======  ======  ======
   North     ``clk``   450     800     493.1   306.9   500     750     475.7   274.3
   West      ``clk``   500     750     415.2   334.8   550     700     409.1   290.9
   South     ``clk``   650     600     44.7    555.3   650     600     259.2   340.8
   AHB       ``hclk``  900     1100    564.2   535.8   900     1100    911.5   188.5
   Test      ``clk``   900     350     84.8    265.2   900     350     119.3   230.7
   ========  ========  ======  ======  ======  ======  ======  ======  ======  ======

The south inputs leave the least slack, 44.7 ps from ``l2_req_ready`` into the walker's L2
request address. Sign-off, with its own extraction, gives output slacks up to 7.5 ps lower
than these (111.8 ps on the test outputs the least).

Hold is checked at FF against a minimum delay of zero outside the block. The worst hold
slack at the ports is as follows.

.. table:: Hold slack at the ports at FF (run clean-3)

   ========  ==========  ===========
   Edge      Input (ps)  Output (ps)
   ========  ==========  ===========
   North     12.8        45.9
   West      14.4        39.9
   South     15.0        83.1
   AHB       6.2         50.3
   Test      9.7         45.4
   ========  ==========  ===========

4. Routing and Supplies
-----------------------

4.1 Reserved M7 Tracks
~~~~~~~~~~~~~~~~~~~~~~

The block routes its signals on M1 to M7. Every third M7 track over the whole block is left
free for the core's load-store-to-L2 buses, starting with the first track of the block's M7
grid. In the LEF abstract the M7 obstruction covers the rest of the layer and leaves each
reserved track open over the full height of the block, so the chip's router can cross the
block on them. The pattern is as follows.

.. table:: Reserved M7 tracks (run clean-3)

   ==============================================  ==============================
   Item                                            Value
   ==============================================  ==============================
   M7 track grid (vertical)                        x = 0.016 um, pitch 0.064 um,
                                                   3,382 tracks
   Reserved tracks                                 x = 0.016 + 0.192 n um,
                                                   n = 0 to 1127
   Last reserved track                             x = 216.400 um
   Open width around each reserved track           0.096 um
   ==============================================  ==============================

The open width is the M7 wire width and one spacing on each side. The chip's M7 grid must
therefore have the same offset (0.016 um from the block's west edge) and pitch for its wires
to fall on the reserved tracks. M1 to M6 are obstructed over the whole block, and the chip
may use no layer below M8 over the block except the reserved tracks.

4.2 Supply Pins
~~~~~~~~~~~~~~~

M8 and M9 carry only power. The supply pins of ``VDD`` and ``VSS`` are the block's M8 and
M9 straps, placed as follows. Positions are the strap centres from the block's south-west
corner.

.. table:: Supply straps (run clean-3)

   ========  =====  ==========  ======  =====  ======  ===============  ===================
   Rail      Layer  Direction   Width   Pitch  Straps  Centres (um)     Extent (um)
                                (um)    (um)
   ========  =====  ==========  ======  =====  ======  ===============  ===================
   ``VDD``   M9     Vertical    1.6     21.6   10      x 15.12 to       y 2.151 to 134.739
                                                       209.52
   ``VSS``   M9     Vertical    1.6     21.6   10      x 4.32 to        y 2.151 to 134.739
                                                       198.72
   ``VDD``   M8     Horizontal  1.2     4.32   30      y 5.40 to        x 3.316 to 213.100
                                                       130.68
   ``VSS``   M8     Horizontal  1.2     4.32   31      y 3.24 to        x 3.124 to 212.908
                                                       132.84
   ========  =====  ==========  ======  =====  ======  ===============  ===================

The chip's grid must connect every M9 strap of each rail. The M8 straps are pins as well,
and the chip's M8 can join them only on the same y positions.

4.3 Supply Current and Drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the static IR drop with every M9 strap held at the supply along its whole
length, at the power of the workload run at TT (0.7 V). It gives the following figures.

.. table:: Rail current and drop (run clean-3)

   ========  ============  ===================  ==========  ==========
   Rail      Current (mA)  Largest strap (mA)   Drop (mV)   Drop (%)
   ========  ============  ===================  ==========  ==========
   ``VDD``   115.8         19.52 (x 58.32)      5.65        0.81
   ``VSS``   115.8         21.14 (x 25.92)      4.84        0.69
   ========  ============  ===================  ==========  ==========

The block draws 81.1 mW, of which 63.4 mW is the macros'. The current enters through the
M9 straps as follows, summed over the M8-to-M9 vias under each strap.

.. table:: Current of each M9 strap (run clean-3)

   ======  ===========  =========  ===========  =========
   Strap   ``VDD`` x    ``VDD``    ``VSS`` x    ``VSS``
           (um)         (mA)       (um)         (mA)
   ======  ===========  =========  ===========  =========
   0       15.12        12.81      4.32         2.40
   1       36.72        14.57      25.92        21.14
   2       58.32        19.52      47.52        11.28
   3       79.92        8.64       69.12        17.99
   4       101.52       14.72      90.72        8.01
   5       123.12       9.14       112.32       15.53
   6       144.72       14.89      133.92       8.99
   7       166.32       11.99      155.52       14.98
   8       187.92       7.19       177.12       11.15
   9       209.52       2.33       198.72       4.34
   ======  ===========  =========  ===========  =========

The limit of 3% of the supply (21 mV) holds for the block and the chip together. Whatever
the chip's grid drops down to the block's M9 straps, and along them, adds to the block's
drop and belongs to the chip's share of the limit. At the figures above, the chip's grid
may drop at most 15.3 mV on ``VDD`` and 16.1 mV on ``VSS`` to the block's straps. The
block's macros draw at most about 80 mW at 800 MHz (Frevo-MMU Specification, section
15.2), which is above the 63.4 mW of the workload run.

5. Timing Models
----------------

From release 1.1 each corner has two Liberty timing models: ``frevo_mmu_WC_max.lib`` and
``frevo_mmu_WC_min.lib`` for SS (0.63 V, 100 C), and ``frevo_mmu_BC_max.lib`` and
``frevo_mmu_BC_min.lib`` for FF. The chip reads the ``_max`` model for setup and maximum
delay (``read_liberty -max`` in OpenSTA) and the ``_min`` model for hold and minimum delay
(``read_liberty -min``). Each pair is written with only its own corner loaded. The arcs
start at the block's clock pins and already contain the block's own tree, so the chip must
time them with propagated clocks. The arrival of the chip's tree at the block's clock pins
then counts, and the block's insertion delay is not added again.

The setup and hold arcs contain the block's 5% derate on cells and nets and its 10% on the
macros. The clock-to-output arcs do not, since the chip derates the model's arcs itself,
and they are given at the block's own wire from the output driver to the pin. The maximum
model takes the longest path to each output and the minimum model the shortest. OpenSTA's
model writer leaves out the derate, writes one clock-to-output arc from the longest path
for both uses, and leaves out the pin wire, so ``flow/views.tcl`` times every port of the
block again and moves each arc by what the writer left out.

The views comparison times each model pair against the routed block at its corner, with
the ports at zero delay from the clock edge, no uncertainty and 10 fF on the outputs, for
every port of each group on both clocks. It fails if any arc of the models is smaller than
the block's setup, hold or maximum clock-to-output, or larger than its minimum
clock-to-output. The release 1.0 models, compared in this way, were optimistic by as much
as the following table gives (worst arc of any group, model less block).

.. table:: Release 1.0 models against the routed block (views of run clean-3)

   ======  ========  ========  ====================  ====================
   Corner  Setup     Hold      Max clock to output   Min clock to output
   ======  ========  ========  ====================  ====================
   SS      -34.5 ps  -23.3 ps  -6.4 ps               +20.3 ps
   FF      -20.6 ps  -13.6 ps  -9.0 ps               +10.5 ps
   ======  ========  ========  ====================  ====================

The release 1.1 models are no more optimistic than the block on any compared arc (section
11, run clean-7). Clock-to-output is exact at the 10 fF of the
comparison. The tables keep the writer's slope, which leaves out the resistance of the pin
wire, so at other loads they can be optimistic by a few picoseconds: with 20 fF the maximum
clock-to-output of ``ls_done_fault`` was 5.8 ps below the block's at SS, and with 4 fF a
minimum clock-to-output was 3.3 ps above it. The chip should keep that margin where its
load differs from 10 fF.

The SRAM and register file macros have only a typical timing view. The block signs off with
a 10% derate on them at every corner, on their read delays and on the setup and hold
checks of every input (55 ps in place of the Liberty's 50 ps). The mode constraints of the
views carry the same derates. The following figures rest on those views. They are
estimates, and they are the block's own margins rather than figures at its ports. No input
port reaches a macro input through logic alone, so the timing models do not depend on
the macro checks.

.. table:: Figures that rest on the typical macro views (release 1.1, run clean-7)

   ===================================  ======  ===========  ===========================
   Figure                               Corner  Value        Where
   ===================================  ======  ===========  ===========================
   Worst macro read setup slack         SS      143.3 ps     Walk cache, low half
   Worst macro write setup slack        SS      179.1 ps     Walk cache, high half
   Worst macro read hold slack          FF      148.3 ps     Table store
   Worst macro write hold slack         FF      2.3 ps       ITLB tag, way 1
   Macro power in the rail current      TT      63.4 mW      All 17 macros
   ===================================  ======  ===========  ===========================

The macro power is the Liberty's clock-pin power and leakage plus the specification's
estimate for each macro (Frevo-MMU Specification, section 15.2). The kit has no layout for
the macros, so each stands in the GDS as an empty cell named after its master.

6. L2 Contract
--------------

The L2 port reads 64-byte page table buckets and never writes memory. The L2 must keep the
following rules.

- Each request is answered by exactly four beats carrying its ``l2_req_id``, in beat order
  0 to 3. Beats of different requests may interleave in any order.
- The L2 belongs to the core reset domain and returns nothing for a request that was
  issued before ``rst_n`` was asserted.
- ``l2_rsp_ready`` is high whenever the core domain is out of reset, so the block never
  stalls the response channel.

The stated throughput, one first-probe walk about every five cycles, assumes that the L2
returns the last beat of a line 24 cycles after accepting the request. The interval grows
by one sixth of a cycle for every cycle that the L2 takes beyond that, and an L2 slower
than 27 cycles misses the goal of 5.5 cycles (Frevo-MMU Specification, section 13).

7. Software Contract
--------------------

The block's behaviour depends on the following rules for the software that manages it.

- The table configuration is written after every core reset and after every BIST run,
  because both leave every table disabled. A miss of a thread with no enabled table faults.
- A configuration word is written as TABLE_LO and then TABLE_HI of the same word. A
  TABLE_HI write without its matching low half gets ERROR.
- Threads that share a context must be given the same tables, because a miss that joins
  another thread's walk takes the result of that thread's tables.
- A translation that is changed or removed in memory must be demapped, by page or by
  context, before the change is relied on.

8. Scan
-------

The block has 16 scan chains, inserted by the flow and balanced within 10 flip-flops. They
run from ``scan_in[15:0]`` to ``scan_out[15:0]``, which are meaningful only while
shifting.

.. table:: Scan controls

   ===============  ===================================================================
   Port             Use
   ===============  ===================================================================
   ``scan_en``      High during shift. It also enables every macro clock gate.
   ``test_mode``    High for the whole scan test. The core reset then comes straight
                    from ``rst_n``.
   ``scan_in``      Chain inputs, 16 bits
   ``scan_out``     Chain outputs, 16 bits
   ===============  ===================================================================

Shift runs at 100 MHz with both clocks. A chain that passes from ``hclk`` flip-flops to
``clk`` flip-flops does so through a lockup latch, which takes no shift cycle. The SRAM
macros are not in the chains and are tested by BIST, and their contents are not kept
through a scan test. In functional operation ``scan_en`` and ``test_mode`` must be held
low.

The scan description ``frevo_mmu_scan.txt`` lists every chain in shift order with the
clock and polarity of each flip-flop. A chain marked inverting returns at ``scan_out`` the
complement of the bits shifted in at ``scan_in``. The chains are as follows.

.. table:: Scan chains (run clean-3)

   ================  ===========  =============  ===========  ===========
   Chains            Flip-flops   Lockup         ``hclk``     Inverting
                                  latches        flip-flops
   ================  ===========  =============  ===========  ===========
   0 to 4, 11 to 14  482          0              0            No
   5                 483          2              45           Yes
   6                 482          2              57           No
   7                 482          2              20           No
   8                 482          2              19           No
   9                 482          2              13           No
   10                483          2              8            Yes
   15                483          0              0            Yes
   ================  ===========  =============  ===========  ===========

The chains hold 7,715 flip-flops and 12 lockup latches, so one load or unload takes 483
shift cycles.

9. BIST
-------

A BIST run tests all 17 macros with March C- on the core clock. It is started by a rising
edge of ``bist_start`` from the core's test controller, or by writing 1 to bit 0 of
BIST_CTRL over AHB. The block first finishes its traffic, so lookups and demaps see ready
low until the run ends. A run on an idle block takes 2,569 cycles on the RTL testbench
(run clean-3), against the limit of 20,000, and the same on the final netlist in gate
simulation. With faults planted in six macros, BIST_FAIL flags exactly those macros within
2,573 cycles of the start (release record).

The run ends with ``bist_done`` high. BIST_CTRL then reads DONE (bit 1) and FAIL (bit 2),
and BIST_FAIL holds one bit for each macro that failed, numbered as the Frevo-MMU
Interface, section 7.1, gives. A run overwrites every macro and leaves every table
disabled, so the table configuration must be written again before lookups can be
translated.

10. Hand-off Views
------------------

The hand-off views of release 1.1 are built from a checkout into ``build/views_eco1/`` as
follows, and those of release 1.0 into ``build/views/``. ``make eco1-views`` and ``make
views`` write all of them except the run logs, which ``make signoff`` adds from the sign-off
command's gate simulation.

.. table:: Hand-off views

   ==========================  ==================================  ========================================
   View                        File                                Contents
   ==========================  ==================================  ========================================
   GDS                         ``frevo_mmu.gds``                   Routed layout of the block
   LEF abstract                ``frevo_mmu.lef``                   Outline, signal pins, M8 and M9 supply
                                                                   straps as pins, M1 to M6 obstructed, M7
                                                                   obstructed except the reserved tracks
   Liberty timing models       ``frevo_mmu_WC_max.lib``,           Maximum and minimum models for SS and
                               ``frevo_mmu_WC_min.lib``,           for FF (section 5)
                               ``frevo_mmu_BC_max.lib``,
                               ``frevo_mmu_BC_min.lib``
   Netlist                     ``frevo_mmu.v``                     Final Verilog netlist, scan chains
                                                                   included
   SPEF                        ``frevo_mmu.spef``                  Parasitics of the routed block. The kit
                                                                   has one extraction rule set, so one
                                                                   file serves both corners.
   Mode constraints            ``frevo_mmu_func.sdc``,             Constraints of each mode with every
                               ``frevo_mmu_mbist.sdc``,            budget's reference register resolved to
                               ``frevo_mmu_shift.sdc``             its clock pin, for the chip to read
   Final and model             ``frevo_mmu.sdc``,                  The flow's final constraints, and those
   constraints                 ``frevo_mmu_model.sdc``             the models were written from (without
                                                                   ``set_driving_cell``)
   Constraint sources          ``constraints/``                    The block's own mode files
   Scan description            ``frevo_mmu_scan.txt``              Chains in shift order (section 8)
   BIST run logs               ``frevo_mmu_bist_final.log``,       BIST on the final netlist, fault-free
                               ``frevo_mmu_bist_fault_final.log``  and with faults planted in every macro
                                                                   kind
   IDENT run log (1.1)         ``frevo_mmu_ident_final.log``       The ahb run on the final netlist, with
                                                                   IDENT read and written in every state
   Manifest                    ``manifest.txt``                    Every view with its size in bytes and
                                                                   its SHA-256
   ==========================  ==================================  ========================================

The block's own mode files place the port budgets through a helper that only the sign-off
installation has, so the chip must read the resolved mode constraints instead.

11. Release 1.1
---------------

Release 1.1 adds the identification register IDENT at AHB address 0x108 (Frevo-MMU
Interface, section 6.2) and spare cells for later metal-only fixes, as an ECO on the
release 1.0 layout. The pins, the outline, the placement of every 1.0 cell and the clock
tree are unchanged, so the chip's floorplan, pin planning and grid of release 1.0 hold.
The figures of sections 1 to 9 are those of release 1.0 (run clean-3), except the macro
figures of section 5. Release 1.1 is signed off on the build of run clean-7 (commit
d9c6c3c), with the macro checks derated as section 5 gives, and with release run
release-3 on that build. The figures below come from that build. The route of the ECO
kept the wires of 52,235 untouched nets and routed the 215 changed nets and 25 held nets
that the router's own rule check named, ``hclk`` and ``clknet_leaf_361_clk`` among them.
The clock tree's cells and their placement are unchanged.

.. table:: Release 1.1 figures (run clean-7)

   ==============================  =================================================
   Figure                          Value
   ==============================  =================================================
   Setup at SS, func and mbist     +51.7 ps (release 1.0: +52.2 ps)
   Setup at SS, shift              +4.64 ns
   Hold at SS, TT and FF           +26.6, +14.5 and +2.3 ps
   Power on the workload           81.05 mW (an estimate)
   Static IR drop, VDD             0.81%
   Cells added and removed         167 and 21, none moved or resized
   Nets rerouted                   250 of about 52,500
   Timing models against block     0.00 ps on every compared arc at SS and FF
   ==============================  =================================================

11.1 Spare Cells
~~~~~~~~~~~~~~~~

Five clusters of spare cells stand where later fixes are likely. Each holds two INVx2, two
BUFx4, two NAND2x1, two NOR2x1, one AOI22x1 and one AO22x1, all LVT and ``dont_touch``,
with every input tied low to the cluster's TIELOx1 cell and every output open. The 55
cells take 4.96 um2. They are named ``spare_CLUSTER_N`` and ``spare_CLUSTER_tielo``.

.. table:: Spare cell clusters (runs eco-3 and clean-7)

   ========  ===================================  ================
   Cluster   Unit                                 Centre (um)
   ========  ===================================  ================
   ahb       AHB slave, east                      (204.1, 65.5)
   bist      BIST controller, east of centre      (155.1, 69.4)
   walker    Walker, centre                       (105.0, 56.4)
   dtlb      Data TLB logic channel               (41.2, 100.1)
   itlb      Instruction TLB logic channel        (91.1, 114.3)
   ========  ===================================  ================

There are no spare flip-flops, so a metal-only fix can change logic between registers
but cannot add a register stage.

11.2 Revision in Metal
~~~~~~~~~~~~~~~~~~~~~~

The 16 revision bits of IDENT (bits 15 to 0) each come from a TIEHIx1 cell
``ident_revision_N_hi`` or a TIELOx1 cell ``ident_revision_N_lo`` through the net
``ident_revision_N``. A later revision moves that net from one cell to the other, in metal
only (Frevo-MMU Specification, section 17.3).
