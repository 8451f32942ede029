# Frevo-MMU

Frevo-MMU is the memory management unit that each core of a 16-core server processor carries.
It translates the instruction and data addresses of the core's eight threads through a 2-way
and a 4-way TLB, walks per-thread hashed page tables over the L2 on a miss with six walk slots,
and takes its table configuration and BIST control over AHB-Lite. It is one flat ASAP7 block of
about 50,000 cells and 17 SRAM macros at 800 MHz, level `frevo_mmu`.

![Routed block](doc/images/frevo_mmu_routed.png)

The picture shows the routed block (run `route-2` in runs/, drawn by `flow/layout_image.py`
from the routed database): the DTLB macros on the west, the ITLB in the north centre, the
walk cache on the south edge, and the miss queue and table configuration stores east of
centre. Light blue is wiring on M2 to M4, blue on M5 and M6, and orange on M7.

## Status

The design is **not signed off**. The RTL is frozen at commit 6cd403f, with a core of
212.112 by 132.570 um in a die of 216.432 by 136.890 um. The RTL passes its twelve
testbench runs, coverage and the mutant bars. The flow reaches a routed database with no
router violation and a merged GDS (run `route-3`). On it the sign-off command passes
placement, routing, grid, power, IR drop, clocks, constraints and setup, and fails hold at
FF by 3.7 ps on two scan inputs and the slew limit by 4 ps on seven pins. DRC, LVS, gate
simulation, equivalence and crossings have not been run yet. Every open item stands in
`signoff/pending` with its figure.

The following table gives the targets of the specification against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency | at most 5 cycles | 3 cycles | `signoff --only bench`, test=lookup |
| Walk interval, L2 line in 24 cycles | at most 5.5 cycles | 4.99 cycles | `signoff --only bench`, test=workload |
| BIST run over 17 macros | at most 20,000 cycles | 2,569 cycles | `signoff --only bench`, test=bist |
| Standard cells at synthesis | about 50,000 (ceiling 150,000) | 49,358 | `synth-1` |
| SLVT share | at most 32% of cells | 17.5% at synthesis, 11.3% placed | `synth-1`, `place-1` |
| Utilization and aspect | 52%, 1.6:1 | 52.0%, core 212.11 x 132.57 um | `place-1` |
| Setup slack at SS, placed | not negative | +88 ps (ideal clocks) | `place-1` |
| Setup and hold, global route, WC and BC | not negative | +1.8 ps setup, +9.7 ps hold | `cts-1` |
| Global route overflow | none | 0 | `cts-1` |
| Router violations | none | 0 | `route-2` |
| Setup slack, sign-off, SS, func and mbist | not negative | +1.4 ps | `route-3` |
| Hold slack, sign-off, every mode and corner | not negative | -3.7 ps at FF, 2 endpoints (open) | `route-3` |
| Slew at SS | at most 320 ps | 7 pins over, worst 324 ps (open) | `route-3` |
| Clock skew and latency | reported | 75 ps skew, 306 ps latency, 51 ps clock slew at TT | `route-2` |
| Power on the workload | reported | 81.0 mW | `route-3` |
| Static IR drop | at most 3% per rail | 0.64% (4.5 mV) | `route-2` |
| Line and branch coverage | at least 90% | 98.9% of lines, 98.2% of branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants` |
| Four-state reset simulation | no unknown control output | none in 201 cycles | `make reset-sim` |
| Scan shift through 16 chains | every chain, balanced within 10 flops | 16 chains of 478 to 479 flops pass | `make scan-sim`, placed netlist |
| Sign-off at 800 MHz, three modes | SIGNOFF PASS | timing and layout only: FAIL (slack, electrical) | `route-3` |

The bench, coverage and mutant figures come from the landing checks at commit 325498f, and
the flow figures from the runs named, whose records are in `runs/`. The `route-2` and
`route-3` figures come from `signoff run signoff/frevo_mmu.toml --only timing,layout` on the
databases built by the flow at commits f506521 and 5a6dde4. The timing of the macros rests on their typical-only views, so
those figures are estimates.

## Tools

The project needs the following installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module.
`make model` also needs Debian's `rumur` package and gcc.

## Use

The test command is `bash .ci/run`, which took 17 minutes on this machine. It runs the
design, bench, coverage and mutant checks in the background while it synthesizes,
floorplans and places the block through global placement. It then holds the placed design
to its constraints (`signoff --early`) and floorplan targets, runs the four-state reset
simulation and the scan shift simulation, and shows that each of the three own checks
fails on a bad input.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place` | flow stages under `build/flow/`, a database after each |
| `make cts`, `route`, `final` | clock tree, routing, fill and GDS |
| `make model` | the Murphi models of the walk protocol and the lookup pipeline |
| `make reset-sim`, `reset-sim-case` | four-state reset simulation of the RTL in Icarus, and of a copy with a lost reset |
| `make scan-sim`, `scan-sim-case` | scan shift simulation of the stitched netlist, and of a wrong chain list |
| `make signoff` (with `-k`) | the flow to GDS, the sign-off command and the own scripts on the final netlist |
| `make ci` | the landing checks |

`build/` may be a link to a folder elsewhere. Runs pin their thread count, so that a run
repeats exactly.

## Documents

The specification is in `doc/spec.rst` (Frevo-MMU Specification), the ports and registers in
`doc/interface.rst` (Frevo-MMU Interface), what chip integration needs in
`doc/integration.rst` (Frevo-MMU Integration Notes), and the review of the plan in
`doc/design_review.rst` (Frevo-MMU Design Review). Run records are in `runs/`.
