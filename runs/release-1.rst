release-1: Release 1.0 on the clean-3 Build
===========================================

The release run is ``signoff run signoff/frevo_mmu.toml --release``, on the build of
run clean-3 (a ``make -k signoff`` from a clean checkout, ending at commit 782a080),
with its own output folder, at 12 cores.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  crossings    10 of 10 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  slack        54 of 54 items passed, 158 s
   PASS  corners      14 of 14 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  constrained  26 of 26 items passed, 524 s
   PASS  exceptions   3 of 3 items passed, 524 s
   PASS  clocks       24 of 24 items passed, 524 s
   PASS  sdc          33 of 33 items passed, 525 s
   PASS  power        4 of 4 items passed, 979 s
   PASS  bench        16 of 16 items passed, 1012 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  macros       19 of 19 items passed, 1145 s
   PASS  gatesim      24 of 24 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  coverage     3 of 3 items passed, 1237 s
   PASS  rtl          6 of 6 items passed, 1249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frevo_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

BIST on the final netlist
-------------------------

The sign-off command's gate simulation runs every bench run on the final netlist. The
run with planted faults (test=bist_fault) stuck or weakened six cells in a DTLB tag, a
DTLB data, an ITLB data, the walk cache, the miss queue and the table store macro, and read
BIST_CTRL and BIST_FAIL over AHB. The lines of its log (from all-ones state) are these:

.. code-block:: text

   translations before BIST: 16 of 16 lookups translated
   run from BIST_CTRL: bist_done 2563 cycles after the write completed, BIST_CTRL 00000006, BIST_FAIL 00016842 (planted 16842)
   translations after the BIST_CTRL run: 16 of 16 lookups translated
   during the run from bist_start: BIST_FAIL 00000000 at cycle 32, BIST_CTRL 00000001 at cycle 46
   last lookup response 4 cycles after the start, bist_done 2569 cycles after it
   run from bist_start: bist_done 2573 cycles after its rising edge, BIST_CTRL 00000006, BIST_FAIL 00016842 (planted 16842)
   translations after the bist_start run: 16 of 16 lookups translated

BIST_FAIL reads 0x00016842 after both runs, which is the set of planted macros, within
2,573 cycles of the start, and lookups translate again once the tables are written. The
fault-free run took 2,569 cycles. The lookup run on the final netlist printed:

.. code-block:: text

   FIGURE lookup_latency_cycles 3

The tag path (tag macro read, collar multiplexer, four-way compare, hit flop) has +365.1
ps of setup at SS in func and in mbist, and +252.3 ps of hold at FF, by
``flow/report_groups.tcl`` on the final database. The mbist constraints stop with an
error unless exactly one collar select pin matches (CI case ``mbist-sdc-case``).

Timing models against the block
-------------------------------

``flow/views_compare.tcl`` compares port arcs of each model with the block's own timing at
its corner, with propagated clocks and 5% derate (ps, model less block).

.. table:: Port arcs of the models

   ===================================  =============  =============
   Arc                                  SS             FF
   ===================================  =============  =============
   if_req_valid setup                   -21.6          -12.9
   if_req_valid hold                    -18.1          -11.1
   ls_req_valid setup                   -22.9          -13.3
   l2_rsp_valid setup                   -20.3          -12.2
   l2_rsp_valid hold                    -19.7          -12.1
   hsel hold                            -8.9           -5.1
   l2_req_valid clock to output max     -2.1           -1.7
   l2_req_valid clock to output min     +20.3          +10.5
   hreadyout clock to output max        -0.6           -0.5
   ===================================  =============  =============

The models' setup and hold values are up to 22.9 ps (SS) and 13.3 ps (FF) smaller than the
block's, because they leave the 5% derate out, and their minimum clock to output is up to
20.3 ps larger, for a cause not found. Both hide misses at the chip, which must keep that
margin or time the block flat.

Views
-----

``make views`` wrote the following files (``manifest.txt``, size in bytes and SHA-256).

.. code-block:: text

   constraints/frevo_mmu_common.tcl               6993  96066c144698a014ccf39232313e712a08f1dbb65e262d5067be87edc065c2a6
   constraints/frevo_mmu_func.sdc                  268  ab09b163abe054a94919445e7c8e389fe2534cb297f94d8a7823e38bc4cc3b7d
   constraints/frevo_mmu_mbist.sdc                1053  c144fe8179d0c3777262f117f4756c022eb3449510d25ff423853dced19d57f7
   constraints/frevo_mmu_shift.sdc                 270  62e12706390b8ec4604b2276a5b8184eeaeb81f20d4a8b6ced4054792aeb8c1b
   frevo_mmu.gds                              82346256  94d2a9340123173fd5f0ea6f4ba4c1fa52da169571a2aca1eec61715c8b86ab7
   frevo_mmu.lef                                146654  85add63afe991a8216781fe6a6a039355ef6f8bb45aa26ef23386acef7a55f72
   frevo_mmu.sdc                                267182  763decb195a9db66fdac2e4dc7f59847d1be5a9e67faeaa397d3883ece27707a
   frevo_mmu.spef                             93177539  89d0a1a9ccf2506779d9ab088cacacee249a5eac3d79583d40f93d172ac2c0b1
   frevo_mmu.v                                 6057347  b60ff4afaafb8c7e5ea7d328ce9100ab1827c4c4c3504db524c1cd89012bc069
   frevo_mmu_BC.lib                             460176  498ba54073cbf18072283729de67ff30c987cb3031dc4ddd8975c7025187eca1
   frevo_mmu_WC.lib                             461381  f26ea4e1a66fa9e52ae6fdf5991981d41b73bd571dbc61bf48dafa70f013f423
   frevo_mmu_func.sdc                           268163  9d5f49340d3eb458b1804c5e6e035ddb176c1b4125920f98ff1e59fb4a0dd06c
   frevo_mmu_mbist.sdc                          268228  21e6a98d54c1416fa59851c54d5130060afd4de4036434464f38e26050e44d91
   frevo_mmu_model.sdc                          210748  9983778673a6dce47acbe04661b3e2fbf35dbe35f1d3c88690973ab1da0103fb
   frevo_mmu_scan.txt                           700943  d879c12cb747dea63cdfe4737cc8e922bd8fdee4cfdf159a85eafe247141bbe8
   frevo_mmu_shift.sdc                          267825  dde14bb77749f3a9882265207dc3a3b65e4e3595c23814bfacbdf1b7a15d47c7
   frevo_mmu_bist_final.log                        741  030ca871afa4e4fc7c84a8f3fb649f252a8a6115823f2c737051cd8294c0b1d7
   frevo_mmu_bist_fault_final.log                 1621  fc839caa7e89bf1bd24f40ad5209e22f2649da2e550ecc79a366082b31a150c4
