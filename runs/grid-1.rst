grid-1: Power Grid against Routing on clean-2
=============================================

The requirements name the south-to-north buses competing for M5 and M6 as a risk, while
the M5 straps take a share of M5 and the static drop was 0.81% of a 3% budget in clean-2.
The clean-2 database was read by ``flow/report_congestion.tcl`` (6_final.odb with its
SPEF at the slow corner, and the global route log), to decide whether the grid should be
made sparser.

.. table:: Layer use in clean-2 (share of the core's track length)

   =====  ======  ===============  ========  ========  ===========  ====================
   Layer  Supply  Reserved/macro   Chopped   Routed    Used of      Global route
                                                       free tracks  (overflow)
   =====  ======  ===============  ========  ========  ===========  ====================
   M2 H   9.7%    28.1% (macros)   13.4%     81.4 mm   18.0%        31.3% (0)
   M3 V   0.9%    28.1% (macros)   10.0%     131.7 mm  23.8%        30.5% (0)
   M4 H   1.3%    28.4% (macros)   31.1%     71.8 mm   17.4%        16.9% (0)
   M5 V   17.9%   none             17.9%     42.6 mm   8.9%         12.8% (0)
   M6 H   2.4%    none             32.4%     44.6 mm   10.4%        14.7% (0)
   M7 V   1.3%    33.3% (top)      42.8%     1.6 mm    0.6%         0.7% (0)
   =====  ======  ===============  ========  ========  ===========  ====================

A track counts as chopped where it has no free stretch of 5 um. The M5 straps take 17.9%
of the M5 tracks and not the 11.6% that their metal covers, because a 0.12 um strap needs
72 nm of spacing on each side. The busiest M5 tile (8.64 um) is 64% used, in the walk cache
channel, and the busiest M6 tile 49%, in the walker between the walk cache and the ITLB.

The 20 worst setup paths all start at ``u_walker.cache_pick[3]``. Their nets add up to 655
to 698 um of wire against 457 to 485 um of pin spread. Of the 207 ps of wire delay on the
worst path, 136 ps lie in three buffer nets of 34 to 48 pins on M2 to M4, whose length is
the usual shape of a net with that many pins. The nets that use M5 or M6 run at 1.02 to
1.03 times their pin spread, except one of 1.28 times, about 9 um or 3 ps too long.

The grid therefore stays. No path detours on M5 or M6 by more than 3 ps, M5 has a third of
its capacity spare in its busiest tile, and a strap pitch of 5.376 um would leave fewer
than three straps of each rail over the register files (5.84% drop in run place-1). The
walker miss was taken at its cause in the RTL instead (route-4).
