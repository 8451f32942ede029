eco-2: ECO Route with the Wires of Untouched Nets Kept
======================================================

The ECO stage of commit f1d8031 keeps the wires of every net whose pins neither changed
nor moved. It ran in the clean-3 build on the routed database, at 12 threads. The routed
block had, on the extracted routing with both corners loaded, +40.0 ps of setup at WC and
+6.4 ps of hold at BC. The repair found 12 slew misses and 8 hold endpoints under the
margin of 8 ps.

.. code-block:: text

   ECO cells: 21 added, 1 resized, 1 moved or reshaped, 0 removed
   ECO nets: 42 changed, wires of 21 destroyed
   [ERROR DRT-1231] Pin u_missq.last_ctx\[4\]$_DFFE_PP_/SE does not have access point
   ECO step detailed route 1          7.1 min
   ECO route pass 1 stopped on DRT-1231: wires of 1 more nets destroyed
   [ERROR DRT-1231] Pin u_table_cfg.rsp_rdata\[20\]$_DFF_P_/D does not have access point
   ECO step detailed route 2         15.9 min
   ECO route pass 2 stopped on DRT-1231: wires of 1 more nets destroyed
   [INFO DRT-0199]   Number of violations = 248.
   ECO step detailed route 3         16.5 min
   ECO route: 248 markers, 15 of 52315 kept wires changed by the router
   ECO slack after repair: setup 39.6 ps (WC), hold 7.8 ps (BC)

Each pass stopped on a pin of an untouched flop without an access point, and the script
removed that net's wires and routed again, as it is written to do. The third pass ran all
64 iterations and kept 248 markers from the second iteration on: 104 shorts, 76
end-of-line keep-outs, 46 metal spacing, 10 end-of-line spacing, 10 cut spacing tables and
2 cut shorts, on M2 and M6 mostly between a kept wire and the wire of a new buffer's net
(for instance ``_24830_`` against ``net11061``). The router changed only 15 of the 52,315
kept wires, so it did not move the kept wires out of the way of the new ones. The stage
did not check the marker count and went on to fill, and the final stage had started when
the run was stopped.

The cause of eco-1's first pass, which this stage was written to avoid, was an
extraction in the routing session, which rewrote every wire. With the extraction in a
session of its own the first iteration of each pass ended with a few hundred markers
instead of 1.3 million, so that cause is removed. Why the router keeps the kept wires fixed against the new ones was not
found.

The ECO stage now routes the whole block again by default (``ECO_ROUTE = full``) and
stops when the router leaves any marker. Keeping the wires stays available with
``ECO_ROUTE = keep`` and remains open for this block.

.. table:: eco-2 against the earlier ECO runs

   ==========================  ==================  ==================  ==================
   Figure                      eco-1               clean-2 ECO         eco-2
   ==========================  ==================  ==================  ==================
   Wires kept                  all, stopped        none                all but 23 nets
   Markers, first iteration    1.3 million         19,589              594 (third pass)
   Markers at the end          n/a                 0                   248
   Detailed route minutes      n/a                 32                  39.5 (3 passes)
   ==========================  ==================  ==================  ==================
