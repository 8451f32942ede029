release-3: Release 1.1 on the clean-7 Build
===========================================

The release run is ``signoff run signoff/frevo_mmu_eco1.toml --release -j 12``, on the
build of run clean-7 (commit d9c6c3c, with the macro checks derated), with its own output
folder, in the same checkout once it held commit 90d5cea, which adds only the rows that
clean-7 recorded in ``runs/signoff.csv``. It ran from 05:21 to 05:40 (19 minutes at 12
cores) and printed (times left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  crossings    10 of 10 items passed
   PASS  frozen       7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          33 of 33 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS frevo_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed its 20 items against the rows of clean-7, with hold at +2.324 ps
(the macro write of the ITLB tag, way 1, at FF, checked at 55 ps).

Views
-----

``make`` (targets ``eco1-views`` and ``eco1-bist-log``) wrote the views of release 1.1 to
``build/views_eco1/`` on the clean-7 build, with this ``manifest.txt`` (size in bytes and
SHA-256):

.. code-block:: text

   constraints/frevo_mmu_common.tcl               7532  5861d51c718cba98c975e3ae777f0f1af500610fe94c58292349581d019c2e8c
   constraints/frevo_mmu_func.sdc                  268  ab09b163abe054a94919445e7c8e389fe2534cb297f94d8a7823e38bc4cc3b7d
   constraints/frevo_mmu_mbist.sdc                1053  c144fe8179d0c3777262f117f4756c022eb3449510d25ff423853dced19d57f7
   constraints/frevo_mmu_shift.sdc                 270  62e12706390b8ec4604b2276a5b8184eeaeb81f20d4a8b6ced4054792aeb8c1b
   frevo_mmu.gds                              82646506  e7f07f46563822e3769879aec2508cbf0eea6dd1bf64059d5b9f66ff8a1a59fc
   frevo_mmu.lef                                146654  85add63afe991a8216781fe6a6a039355ef6f8bb45aa26ef23386acef7a55f72
   frevo_mmu.sdc                                267182  3756cb49fc62f062184c87155f0b44027e22aad88fb3c72808bea83b7e04d0c5
   frevo_mmu.spef                             94776915  82e413bdee25599e884bb957d879d5ed190898f62cf00ee120ff33b2b8dc3a00
   frevo_mmu.v                                 6076655  ba4287ac2ac36336861f66e518e63e9796c7f8006e7b8fb6f531dce88d950017
   frevo_mmu_BC_max.lib                         459885  c6287fa45eb93f404e60dc3710a4934610974cc13f432ec140084d412a58032a
   frevo_mmu_BC_min.lib                         459813  4e2ee3c5fefa17b6b9c2a2cba2c83b58575dbd9bbcddbe78d76328da31c55d46
   frevo_mmu_WC_max.lib                         461077  32a7febafa64ea89d25cef7a637e3dc51154aed0fc9c43eaee76d20e105f195a
   frevo_mmu_WC_min.lib                         461077  158a901a36c820db72b52043c67cc5a8b946a51de780ef2ad228a15a1130348d
   frevo_mmu_func.sdc                           274172  a466e57e3c739ee0a2f5a3a25c63b5c5317cad299625248ba2ec4f5a5b983567
   frevo_mmu_mbist.sdc                          274237  b24eeb2760b3863809b98dc73007622c56f9ec8636658210cc65ac3a9ea443d2
   frevo_mmu_model.sdc                          210748  b635c55be5376155a4e66b8fee0f369dfd9d67637d84bac88e1fbca6b89432f5
   frevo_mmu_scan.txt                           700943  d879c12cb747dea63cdfe4737cc8e922bd8fdee4cfdf159a85eafe247141bbe8
   frevo_mmu_shift.sdc                          273839  6e37ded8909c0fab635eb3d49f489fccf55fcb78983d4b9991ac3ea864415878
   frevo_mmu_bist_final.log                        754  a263d42778f95abf8e9d9c435f838c85eb0a955ae37f643857db8459af6b89d0
   frevo_mmu_bist_fault_final.log                 1633  7aa331ce6bec439955bce7ea5148f139c5d04651537dca868a39df11c0c2a4af
   frevo_mmu_ident_final.log                      2607  4600ff53f8ebc71eb52bc66e3c615d80c523724476f9e621a284ed89320306fc

Against release-2, the constraint files carry the check derate, the GDS its new date
records, the SPEF its date line and the logs their paths and wall times. The flow's SDC
and the model SDC differ in digest at the same size, as between release-1 and release-2;
the netlist, the LEF and the four Liberty models are byte-identical (``runs/clean-7.rst``).
