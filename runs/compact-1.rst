compact-1: First Routed Compact Layout (Release 1.2, in progress)
================================================================

compact-1 is the development build of the compact derivative (``FLOW_VARIANT=compact``)
at commit ec19a9a with the views scripts then uncommitted, from synthesis to the final
database at 12 flow threads, followed by ``signoff run signoff/frevo_mmu_compact.toml -j 12
--record``. It is not a release build.

Arrangement trials (placement and floorplan)
--------------------------------------------

- Trial 1, the plan's suggestion of a 118.53 um core: the ITLB flush with the north edge
  snapped outside the core (MPL-0034), and the table store could not stand flush north
  (28.0 um is not a multiple of the 0.048 um track pitch). Abandoned at the floorplan.
- Trial 2, arrangement A (Frevo-MMU Specification, section 18.2): core 190.08 x 118.80 um,
  die 194.40 x 123.12 um (23,934.5 um2), 64.4% at the floorplan. Kept.

Figures of arrangement A (this build's logs)
--------------------------------------------

.. code-block:: text

   synthesis (layout copy)   48,339 cells, 13,650 um2 before the scan swap; 7,715 flops
   floorplan                 cells 6,656 um2, macros 7,884 um2, utilization 64.4%
   clock tree                worst setup +32.25 ps, hold +9.58 ps (placement parasitics)
   global route              0 overflow; M2 37.9%, M3 38.1%, M4 22.9%, M5 17.3%, M6 20.3%,
                             M7 1.3%; wire length 454,731 um
   detailed route            0 violations, 51.0 min, 28.5 GB peak
   ECO stage                 setup 48.2 -> 40.0 ps (WC), hold 5.0 -> 7.9 ps (BC)
   after routing             design area 15,086 um2, 67% utilization

Sign-off (SIGNOFF FAIL)
-----------------------

.. code-block:: text

   SIGNOFF FAIL frevo_mmu_compact (not signed off): 26 passed; failed: clocks,
   electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

- electrical, port_buffers: 20 AHB input ports met the IDENT decode gates directly, since
  the flow took the port net ahead of the input buffer. Fixed at cb9bed1 (decode taken
  past the buffer); a second build from placement at that commit completed the final
  database, and has not been signed off yet.
- clocks, port_skew in func and mbist: 76.2 ps at SS (limit 62.5 ps),
  ``u_walker.beat_data[23]`` at 368.5 ps against a mean of 292.3 ps, 13 of 586 port
  registers over at SS, 9 at TT and FF. Open. Read on the second build's final database
  at SS with its SPEF (one corner loaded): the register's clock passes
  ``clkbuf_4_3_0_clk`` at (71.9, 61.8) um, east of the DTLB data column, whose net runs
  west to ``clkbuf_6_14__f_clk`` at (51.8, 46.7) um in the DTLB channel; that stage takes
  95.5 ps against 29 to 46 ps for the other stages of the path, and the branch then
  returns east to the walker's ``l2_rsp_data`` registers. At the clock tree stage, with
  placement parasitics, the same 524 port registers that the flow finds lay within 8.5 ps
  of their mean (``flow/compact/port_skew.tcl`` run by hand on ``4_1_cts.odb``; it
  moved none). The skew therefore comes from the routed clock wire, which the placement
  estimate does not see: the step has to judge the tree at global route, or the tree
  builder must not lead a branch across the DTLB data column.
- faults: the four tie faults' build stopped with ODB-0370 (the ties are ``dont_touch``).
  Fixed at b2a6be7; not yet run again.
- slack (54), corners, crossings, lvs, equiv, coverage, bench, gatesim, drc, ir, power,
  mutants, macros, routing and the rest passed. The 18 figures were written to
  ``runs/signoff.csv`` with ``--record``; they are not committed, being from a failing run.

Views
-----

``make compact-views`` wrote the models and ran the comparison; it failed with one arc
optimistic: minimum fall clock-to-output of ``l2_req_addr[22]`` at 64 fF, model 295.99 ps,
block 295.51 ps (0.48 ps). Every other arc at every load of 1.44 to 92.16 fF was no more
optimistic than the block. Open: the interpolation bound of ``flow/compact/views.tcl``
misses this bend. The views manifest was therefore not written, and the bad-model case was
not run.

Second build (commit cb9bed1, from placement)
---------------------------------------------

The second build, from placement on with the IDENT decode past the port buffers, ran to
the final database (ECO stage: setup 34.7 ps at WC, hold 7.8 ps at BC after repair;
design area 15,081 um2, 67%). ``signoff run signoff/frevo_mmu_compact.toml -j 12`` on it,
with the fault build of b2a6be7, gave:

.. code-block:: text

   SIGNOFF FAIL frevo_mmu_compact (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels
   error run: runs/signoff.csv has no row for frevo_mmu_compact: run once with --record,
   and commit it

electrical (port buffers), clocks (port skew, 24 of 24), faults (4 of 4: both tie moves
fail equivalence and the gate-level IDENT read) and every other check passed; record fails
only because no ``frevo_mmu_compact`` rows are committed, which the release build's
``--record`` writes. The port skew limit is therefore met on this build, although the
branch through ``clkbuf_6_14__f_clk`` read above (95.5 ps) is this build's; the first
build's 76.2 ps is not explained, and ``flow/compact/port_skew.tcl`` stays out of the
flow. The views were not written again on this build.
