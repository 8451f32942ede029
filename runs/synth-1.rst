synth-1: First Synthesis and the Number of Walk Slots
=====================================================

The first synthesis of the whole RTL (``make synth``, slow corner, LVT, RVT and SLVT
libraries, empty adder map, ``-noabc``, DFFHQx4 barred so that every flop has a scan twin)
was counted against the planned 50,000 standard cells. ``flow/synth_report.tcl`` printed:

.. code-block:: text

   Standard cells               49358
   Logic cells (no BUF, TIE)    43533
   Flip-flops                   7662
   Clock gates                  20
   Macros                       17
   SLVT share (%)               17.5
   Planned cells                50000

The same RTL was then synthesized with the walker parameter changed on the command line
(``VERILOG_TOP_PARAMS="WALK_SLOTS N"``, in a build folder of its own) to see which count of
slots comes nearest the plan. The following table gives the counts.

.. table:: Cells by number of walk slots

   ==========  ==============  ==========  ======================================
   WALK_SLOTS  Standard cells  Flip-flops  Walk interval
   ==========  ==============  ==========  ======================================
   5           45,807          7,319       about 6.0 cycles (30 / 5), over 5.5
   6           49,358          7,662       4.99 cycles, measured (test=workload)
   7           51,142          8,005       not measured
   ==========  ==============  ==========  ======================================

Six slots come nearest the planned 50,000 cells (642 under, against 1,142 over with seven)
and are the fewest that meet the walk interval goal of 5.5 cycles, so ``WALK_SLOTS`` stays
at 6. The figure for five slots is derived from the 30-cycle slot life, not simulated.

The synthesis step takes about 2 minutes 30 seconds. An earlier synthesis of the same day,
before the last walker changes, gave 49,031 cells and 7,652 flops.
