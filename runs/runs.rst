Frevo-MMU Runs
==============

Each run of the flow that decided something has a record in this folder. The table gives
the stage reached and the main figures, at SS for setup and before the clock tree for hold.

.. table:: Runs

   =============  ============  =========  ========  =========  =========  ====  =========  ==================
   Run            Stage         WNS (ps)   TNS (ps)  Hold (ps)  Overflow   DRC   Cells      Record
   =============  ============  =========  ========  =========  =========  ====  =========  ==================
   script-trials  floorplan     n/a        n/a       n/a        n/a        n/a   n/a        script-trials.rst
   synth-1        synthesis     n/a        n/a       n/a        n/a        n/a   49,358     synth-1.rst
   place-1        placement     +88        0         -10.4      n/a        n/a   49,358     place-1.rst
   =============  ============  =========  ========  =========  =========  ====  =========  ==================

WNS is the worst setup slack with ideal clocks and placement parasitics. Hold is repaired
only after the clock tree. Core area is 28,119 um2 (212.11 x 132.57 um) in place-1.
