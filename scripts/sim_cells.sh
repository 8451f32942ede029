#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sim_cells.sh  Cell models for gate-level simulation in Icarus
# ---------------------------------------------------------------------------
# Usage: scripts/sim_cells.sh OUT_DIR
# Writes run-time copies of the kit's RVT models in the L, R and SL flavours,
# with the project's own sequential models, and prints their paths.
set -euo pipefail

out=${1:?output folder}
mkdir -p "$out"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v tb/scan/asap7_seq_models.v; do
    name=$(basename "$file" .v)
    for flavour in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$out/${name}_$flavour.v"
        echo "$out/${name}_$flavour.v"
    done
done
