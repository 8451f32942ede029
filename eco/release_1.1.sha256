# Release 1.1, run release-2: SHA-256 of the final netlist, its SPEF (whole,
# and without its date line), the placement and pin sections of its DEF, and
# the Liberty models and LEF abstract of its views. Paths are in the build folder.
ba4287ac2ac36336861f66e518e63e9796c7f8006e7b8fb6f531dce88d950017  flow/results/asap7/frevo_mmu/eco1/6_final.v
8f0d4c57f45589d9cf2231f3175854a0098bb4ed7bd93338feaf3207614acd20  flow/results/asap7/frevo_mmu/eco1/6_final.spef
0d33e5f2b559fda36ed5dd40ada7de62fe5ebfe5bb4192a5ef02bfa5b264117a  flow/results/asap7/frevo_mmu/eco1/6_final.spef *DATE
b3f64756440b43eb51528454b0a505bd8a9e352b82334ecccaade2a05c2c1cac  flow/results/asap7/frevo_mmu/eco1/6_final.def COMPONENTS
e05fe1074f11da901022a18020a471f5ce880d299394d15cfbca0468e3966de8  flow/results/asap7/frevo_mmu/eco1/6_final.def PINS
32a7febafa64ea89d25cef7a637e3dc51154aed0fc9c43eaee76d20e105f195a  views_eco1/frevo_mmu_WC_max.lib
158a901a36c820db72b52043c67cc5a8b946a51de780ef2ad228a15a1130348d  views_eco1/frevo_mmu_WC_min.lib
c6287fa45eb93f404e60dc3710a4934610974cc13f432ec140084d412a58032a  views_eco1/frevo_mmu_BC_max.lib
4e2ee3c5fefa17b6b9c2a2cba2c83b58575dbd9bbcddbe78d76328da31c55d46  views_eco1/frevo_mmu_BC_min.lib
85add63afe991a8216781fe6a6a039355ef6f8bb45aa26ef23386acef7a55f72  views_eco1/frevo_mmu.lef
