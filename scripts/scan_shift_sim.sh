#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift_sim.sh  Scan shift simulation of a gate netlist
# ---------------------------------------------------------------------------
# Usage: scripts/scan_shift_sim.sh NETLIST CHAINS OUT_DIR
# CHAINS is the chain list that flow/scan_stitch.tcl writes.
set -euo pipefail

netlist=${1:?netlist}
chains=${2:?chain list}
out=${3:?output folder}
mkdir -p "$out/cells"

# Cell models
mapfile -t models < <(scripts/sim_cells.sh "$out/cells")

# Chain lengths as the flow stitched them
lengths=()
while read -r word chain word2 length rest; do
    [[ $word == chain && $word2 == length ]] || continue
    lengths+=("+length$chain=$length")
done < "$chains"
if ((${#lengths[@]} != 16)); then
    echo "SCAN SIM FAIL: ${#lengths[@]} chains in $chains"
    exit 1
fi

iverilog -g2012 -o "$out/scan.vvp" -s frevo_mmu_scan_tb \
    tb/scan/frevo_mmu_scan_tb.sv rtl/macros/*.sv "$netlist" "${models[@]}" >"$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "SCAN SIM FAIL: compile"; exit 1; }
vvp -n "$out/scan.vvp" "${lengths[@]}" | tee "$out/run.log"
grep -q "^SCAN SIM PASS" "$out/run.log"
