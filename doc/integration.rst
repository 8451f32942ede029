Frevo-MMU Integration Notes
===========================

Frevo-MMU is the memory management unit of one core. It is a flat hard block in ASAP7 with
17 SRAM macros, clocked at 800 MHz by the core clock and at 500 MHz by the fabric clock on
its AHB-Lite port. Its core is about 210 um wide (east-west) and 132 um tall, and the
outline is fixed at RTL freeze from the measured synthesis area (Frevo-MMU Specification,
section 14.1). These notes give what the chip must provide and respect. The ports and
registers are specified in the Frevo-MMU Interface.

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

2. Resets
---------

Each reset acts on its own domain alone. What each does in mid-traffic is given in the
Frevo-MMU Interface, section 10.

.. table:: Resets

   ============  ===========  ===============================================================
   Port          Active       Requirement
   ============  ===========  ===============================================================
   ``rst_n``     Low          Asynchronous. Synchronized inside by two ``clk`` flip-flops.
                              Must stay low for at least four ``clk`` cycles.
   ``hresetn``   Low          Both edges synchronous to ``hclk``, from the core's reset
                              synchronizer on ``hclk``, arriving within the AHB input budget
                              of 900 ps. It is the slave's synchronous reset with no
                              synchronizer inside.
   ============  ===========  ===============================================================

An ``hresetn`` that asserts asynchronously can make the slave's flip-flops metastable,
so it must come from a synchronizer on ``hclk`` like its release. With ``test_mode`` high
the block takes its core reset straight from ``rst_n``.

3. Port Budgets
---------------

Every port except the clocks and resets is registered at the block boundary. The budgets
are input and output delays against the mean clock arrival at the block's port registers,
which the Liberty timing model gives. They are as follows in the ``func`` and ``mbist``
modes.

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

``clk`` and ``rst_n`` enter on the west edge, and ``hclk`` and ``hresetn`` on the east
edge. The other pins are on the edges named above.

4. Routing and Supplies
-----------------------

The block routes its signals on M1 to M7. Every third M7 track over the whole block is left
free for the core's load-store-to-L2 buses. In the LEF abstract, the block's M7 obstruction
covers the other tracks and leaves the reserved ones open, so the chip's router can cross
the block on them. No other layer below M8 may be used over the block.

M8 and M9 carry only power. The supply pins are the block's M9 straps of ``VDD`` and
``VSS``, vertical, 1.6 um wide, at a pitch of 9 um for each rail. The chip's grid must
connect every M9 strap of each rail.

The block's static IR drop of at most 3% of the supply on each rail is measured with every
M9 strap held at the supply along its whole length. Whatever the chip's grid drops down to
the block's M9 straps, and along them, adds to the block's drop and belongs to the chip's
share of the limit. The block's macros draw at most about 80 mW at 800 MHz (Frevo-MMU
Specification, section 15.2).

5. L2 Contract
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

6. Software Contract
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

7. Scan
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
``clk`` flip-flops does so through a lockup latch. The SRAM macros are not in the chains
and are tested by BIST, and their contents are not kept through a scan test. In
functional operation ``scan_en`` and ``test_mode`` must be held low.

8. BIST
-------

A BIST run tests all 17 macros with March C- on the core clock. It is started by a rising
edge of ``bist_start`` from the core's test controller, or by writing 1 to bit 0 of
BIST_CTRL over AHB. The block first finishes its traffic, so lookups and demaps see ready
low until the run ends. A run on an idle block takes about 2,600 cycles (Frevo-MMU
Specification, section 10.3).

The run ends with ``bist_done`` high. BIST_CTRL then reads DONE (bit 1) and FAIL (bit 2),
and BIST_FAIL holds one bit for each macro that failed, numbered as the Frevo-MMU
Interface, section 7.1, gives. A run overwrites every macro and leaves every table
disabled, so the table configuration must be written again before lookups can be
translated.

9. Hand-off Views
-----------------

The hand-off views are built from a checkout by the following make targets.

.. table:: Hand-off views

   =========================  ===================================================  ==============
   View                       Contents                                             Target
   =========================  ===================================================  ==============
   GDS                        Routed layout of the block                           ``make views``
   LEF abstract               Outline, pins, supply straps, obstructions, with     ``make views``
                              every third M7 track left open
   Liberty timing model       One for SS and one for FF, each written in a         ``make views``
                              session with only its corner loaded
   Netlist                    Final Verilog netlist, scan chains included          ``make views``
   SPEF                       Parasitics of the routed block, one extraction       ``make views``
                              for both corners
   SDC                        The flow's final constraints, and the block          ``make views``
                              constraints for ``func``, ``mbist`` and ``shift``
                              under ``constraints/``, read from the views folder
   BIST run log               The BIST run on the final netlist, from the          ``make signoff``
                              sign-off command's gate simulation
   =========================  ===================================================  ==============

Every view is written to ``build/views/``. The kit has no layout for the SRAM macros, so
each macro stands in the GDS as an empty cell named after its master.
