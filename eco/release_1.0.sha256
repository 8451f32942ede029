# Release 1.0, run release-1: SHA-256 of the final netlist, its SPEF (whole,
# and without its date line), and the placement and pin sections of its DEF
b60ff4afaafb8c7e5ea7d328ce9100ab1827c4c4c3504db524c1cd89012bc069  6_final.v
89d0a1a9ccf2506779d9ab088cacacee249a5eac3d79583d40f93d172ac2c0b1  6_final.spef
34cb244e60d22d14fc6d3e79832716827ad40525f2ffffb28a7c64f4a2db6b01  6_final.spef *DATE
9c2aacca6c992b571da315c94064a515e2b72eb9cc7fc26d302b73d71fd38437  6_final.def COMPONENTS
e05fe1074f11da901022a18020a471f5ce880d299394d15cfbca0468e3966de8  6_final.def PINS
