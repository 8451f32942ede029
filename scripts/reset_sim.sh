#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_sim.sh  Four-state reset simulation in Icarus
# ---------------------------------------------------------------------------
# Usage: scripts/reset_sim.sh OUT_DIR [NETLIST]
# With NETLIST the gate-level netlist is simulated in place of the RTL.
set -euo pipefail

out=${1:?output folder}
netlist=${2:-}
mkdir -p "$out"

if [[ -n $netlist ]]; then
    mapfile -t models < <(scripts/sim_cells.sh "$out/cells")
    design=("$netlist" "${models[@]}")
else
    design=(rtl/*.sv "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

iverilog -g2012 -gsupported-assertions -o "$out/xprop.vvp" -s frevo_mmu_xprop_tb \
    tb/xprop/frevo_mmu_xprop_tb.sv rtl/macros/*.sv "${design[@]}" >"$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; echo "RESET SIM FAIL: compile"; exit 1; }
vvp -n "$out/xprop.vvp" | tee "$out/run.log"
grep -q "^RESET SIM PASS" "$out/run.log"
