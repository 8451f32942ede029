clean-2: make signoff with Seven-Cut Supply Via Stacks
======================================================

``make -k signoff`` was run again in a fresh clone at commit 21f6021, at 12 flow threads
and 12 sign-off cores, in 122 minutes. The only design change from clean-1 is the cap of
seven cuts on the M5 to M8 supply via stacks, which keeps their M6 pads 0.522 um tall.
The clone was brought to commit ccf0a5e before the sign-off command ran, which added the
recorded figures and the pending file of clean-1 and changed no flow file.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.011146 ns (at least 0), u_walker.cache_pick[3]$_SDFF_PP0_/QN to
                u_walker.fill_va[0][33]$_DFFE_PP_/D; 12 of 16951 endpoints miss, by 0.05285 ns in all
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M6.W.2: nothing fails under the pending row ...: remove the row
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 488, recorded as 480 (within 0.02)
           fail wire_length_um: 3.7516e+05, recorded as 3.9281e+05 (within 7.86e+03)
   SIGNOFF FAIL frevo_mmu (not signed off): 26 passed; failed: drc, slack, record

DRC now passes in the sampled windows: the M6.W.2 markers are gone and no other judged
rule fails. The smaller stacks changed placement as well, with 4.5% less wire, 575 fewer
cells and chains of 478 to 479 flops, so the routed database differs from clean-1's
throughout. Before the ECO the worst setup path at WC had -24.4 ps. The ECO's repair
brought it to +11.4 ps on the extracted routing, and after routing the whole block again
it was at -11.2 ps, which sign-off confirmed at SS (-11.1 ps). The ECO stage therefore
does not converge on the critical walker fill paths while it routes every net again.

.. table:: clean-1 against clean-2 (sign-off figures)

   ==========================  ====================  ====================
   Figure                      clean-1               clean-2
   ==========================  ====================  ====================
   Setup at SS                 +2.2 ps               -11.1 ps, 12 paths
   Hold at FF                  +7.5 ps               +7.4 ps
   Worst slew                  290.6 ps (FF)         302.1 ps (SS)
   DRC, judged rules           1,083 M6.W.2          0
   Cells placed                52,519                51,944
   Cell area                   7,226 um2             7,168 um2
   Wire length                 392,810 um            375,160 um
   Power on the workload       81.0 mW               80.9 mW
   IR drop, VDD and VSS        0.64%, 0.53%          0.81%, 0.69%
   Port skew, clk at SS        27.7 ps               16.8 ps
   ==========================  ====================  ====================

The own scripts passed on the final netlist: the reset simulation, the scan shift through
all 16 chains, and the floorplan and scan check (SLVT 10.8% of 51,944 cells, 1,128
reserved M7 tracks, none missing). The routed report gives a clock insertion delay of 230
to 342 ps at WC, 112 ps of skew with the macros. The record check failed because the grid
change moved the wire length and the excepted endpoints, and those two figures were
recorded again from this build (``signoff run ... --only routing,exceptions --record``).
The first fix for the setup miss is an ECO that keeps the wires of unchanged nets, or a
second repair round on the routed result.
