release-2: Release 1.1 on the clean-6 Build
===========================================

The release run is ``signoff run signoff/frevo_mmu_eco1.toml --release -j 12``, on the
build of run clean-6 (``make -k signoff`` from a clean checkout at commit de24350), with its
own output folder, in the same checkout once it held commit 82c68fe, which adds only the
rows that clean-6 recorded in ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  slack        54 of 54 items passed, 99 s
   PASS  corners      14 of 14 items passed, 106 s
   PASS  crossings    10 of 10 items passed, 111 s
   PASS  frozen       7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  constrained  26 of 26 items passed, 271 s
   PASS  clocks       24 of 24 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 271 s
   PASS  sdc          33 of 33 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  coverage     3 of 3 items passed, 546 s
   PASS  bench        16 of 16 items passed, 787 s
   PASS  routing      6 of 6 items passed, 923 s
   PASS  macros       19 of 19 items passed, 956 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  rtl          6 of 6 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1033 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS frevo_mmu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 17 minutes at 12 cores, from 05:46 to 06:04. The record check passed its 20 items
against the rows that clean-6 wrote to ``runs/signoff.csv``.

Views
-----

``make signoff`` (target ``eco1-views`` and ``eco1-bist-log``) wrote the views of release
1.1 to ``build/views_eco1/``, with this ``manifest.txt`` (size in bytes and SHA-256):

.. code-block:: text

   constraints/frevo_mmu_common.tcl               6993  96066c144698a014ccf39232313e712a08f1dbb65e262d5067be87edc065c2a6
   constraints/frevo_mmu_func.sdc                  268  ab09b163abe054a94919445e7c8e389fe2534cb297f94d8a7823e38bc4cc3b7d
   constraints/frevo_mmu_mbist.sdc                1053  c144fe8179d0c3777262f117f4756c022eb3449510d25ff423853dced19d57f7
   constraints/frevo_mmu_shift.sdc                 270  62e12706390b8ec4604b2276a5b8184eeaeb81f20d4a8b6ced4054792aeb8c1b
   frevo_mmu.gds                              82646506  8d3a676d5d9b876dfc321c88e05b2cbe08c13c53f1ea120371a258f94fd6466f
   frevo_mmu.lef                                146654  85add63afe991a8216781fe6a6a039355ef6f8bb45aa26ef23386acef7a55f72
   frevo_mmu.sdc                                267182  4b4b8082a9a072c060f9a48988fd45352a24a136b98134e48e3d78cc04208dd5
   frevo_mmu.spef                             94776913  8f0d4c57f45589d9cf2231f3175854a0098bb4ed7bd93338feaf3207614acd20
   frevo_mmu.v                                 6076655  ba4287ac2ac36336861f66e518e63e9796c7f8006e7b8fb6f531dce88d950017
   frevo_mmu_BC_max.lib                         459885  c6287fa45eb93f404e60dc3710a4934610974cc13f432ec140084d412a58032a
   frevo_mmu_BC_min.lib                         459813  4e2ee3c5fefa17b6b9c2a2cba2c83b58575dbd9bbcddbe78d76328da31c55d46
   frevo_mmu_WC_max.lib                         461077  32a7febafa64ea89d25cef7a637e3dc51154aed0fc9c43eaee76d20e105f195a
   frevo_mmu_WC_min.lib                         461077  158a901a36c820db72b52043c67cc5a8b946a51de780ef2ad228a15a1130348d
   frevo_mmu_func.sdc                           273408  472a8f4958d4a0135ef0d3e9ddc7a3c29f45dbe3c1b2097d1b943d26b5331b16
   frevo_mmu_mbist.sdc                          273473  effac6401317c66ee9d762a4eccb6574ff60e9bd8213ab4aa51da4f230b68a21
   frevo_mmu_model.sdc                          210748  c5ad7a5cc05ca9338e02fa4f1a754d85b51a774fe88a2fc08c95976318b6e57b
   frevo_mmu_scan.txt                           700943  d879c12cb747dea63cdfe4737cc8e922bd8fdee4cfdf159a85eafe247141bbe8
   frevo_mmu_shift.sdc                          273075  793b08bc9e19db6156d085271e458e118eb9a63ddd9b2b476d2564b1425cd178
   frevo_mmu_bist_final.log                        757  685cd04e68ad00186fda96cc396b8b6e67994c5b7e1c9df5bf9512dcaaa9848e
   frevo_mmu_bist_fault_final.log                 1637  4832ced69c20d121c16b92f20588d0a398a21a91f3b74d4b6068eace00bf4996
   frevo_mmu_ident_final.log                      2610  b589e1b8a67753d6ca0f96fc2f7e047c99f3a0a0da21e70fe8e2561cbe514a9b

The netlist ``frevo_mmu.v`` is the ECO's final netlist, byte-identical to that of runs
eco-8 and clean-5. The constraints folder, the LEF, the flow's final SDC, the scan
description and the model SDC equal those of the rebuilt 1.0 views of the same build
(compared by digest), since the ECO changes no port, pin, outline or flip-flop; the
per-mode SDC files with their resolved reference pins, the SPEF and the models differ. Every call of the final stage merges the GDS again with new date
records, so its digest is that of this build only.

Timing models against the block
-------------------------------

``flow/views_compare.tcl`` times each model pair against the routed block at its corner,
for every port of each group on both clocks and both edges: input setup and hold, and
maximum and minimum clock-to-output, with the ports at zero delay from the clock edge, no
uncertainty and 10 fF on the outputs. It printed for 1.1:

.. code-block:: text

   Largest difference 0.00 ps
   Views compare at WC: pass
   Largest difference 0.00 ps
   Views compare at BC: pass

So no arc of the 1.1 models is more optimistic than the block: setup, hold and maximum
clock-to-output not smaller, minimum clock-to-output not larger. The 1.0 models, compared
in the same way on the routed block (runs clean-3 and eco-3), were optimistic by up to:

.. table:: Worst arc, model less block (ps)

   ============================  =====================  =====================
   Check                         SS: 1.0 / 1.1          FF: 1.0 / 1.1
   ============================  =====================  =====================
   Setup                         -34.5 / 0.00           -20.6 / 0.00
   Hold                          -23.3 / 0.00           -13.6 / 0.00
   Maximum clock to output       -6.4 / 0.00            -9.0 / 0.00
   Minimum clock to output       +20.3 / 0.00           +10.5 / 0.00
   ============================  =====================  =====================

The causes were OpenSTA's model writer: it leaves out every derate, writes one
clock-to-output arc from the longest path for both uses, and leaves out the wire from the
output driver to the pin (Frevo-MMU Integration Notes, section 5).

IDENT and BIST on the final netlist
-----------------------------------

The gate simulation of the AHB run (``frevo_mmu_ident_final.log``) printed, among others:

.. code-block:: text

   ident out of reset: read 464d0101 OKAY, 0 wait states
   ident in core reset: read 464d0101 OKAY, 0 wait states
   ident in core reset: write 00000000 OKAY, 0 wait states
   ident in core reset, back to back: BIST_FAIL read 00000000 ERROR, 2 wait states, 0x10C read 00000000 ERROR, 1 wait states, IDENT read 464d0101 OKAY, 0 wait states
   ident during the BIST run from BIST_CTRL: read 464d0101 OKAY, 0 wait states
   ident during the BIST run: 34 of 34 transfers with bad size, alignment or address (0x108-0x10C) got the two-cycle ERROR, then IDENT reads 464d0101 OKAY, 0 wait states
   ident during the BIST run from bist_start: read 464d0101 OKAY, 0 wait states
   FIGURE ident_transfers 220
   FIGURE ident_wait_states_max 0

The BIST run with planted faults gave BIST_FAIL 0x00016842, the set of planted macros,
after both runs, as in release 1.0.
