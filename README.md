# Frevo-MMU

Frevo-MMU is the memory management unit that each core of a 16-core server processor carries.
It translates the instruction and data addresses of the core's eight threads through a 2-way
and a 4-way TLB, walks per-thread hashed page tables over the L2 on a miss with six walk slots,
and takes its table configuration and BIST control over AHB-Lite. It is one flat ASAP7 block of
about 50,000 cells and 17 SRAM macros at 800 MHz, level `frevo_mmu`.

![Routed block](doc/images/frevo_mmu_routed.png)

The picture shows the routed block (run `clean-2` in runs/, drawn by `flow/layout_image.py`
from the routed database): the DTLB macros on the west, the ITLB in the north centre, the
walk cache on the south edge, and the miss queue and table configuration stores east of
centre. Light blue is wiring on M2 to M4, blue on M5 and M6, and orange on M7.

## Status

The design is **not signed off**. The RTL is frozen at commit 6cd403f, with a core of
212.112 by 132.570 um (28,119.7 um2) in a die of 216.432 by 136.890 um (29,627.4 um2).
`make signoff` has been run twice from a clean checkout, and each run reached GDS and a
complete sign-off report in all three modes. The first (`clean-1`) met every timing and
electrical limit and failed DRC on the M6 pads of the supply via stacks. With the stacks
cut to seven cuts, the second (`clean-2`, the flow of this checkout) passes DRC, LVS,
hold, slew, clocks, power, IR drop, equivalence, crossings and gate simulation, and
misses setup at SS by 11.1 ps on 12 walker fill paths in func and mbist. The project's
own scripts passed on the final netlist of both runs. Every open item stands in
`signoff/pending` with its figure.

The following table gives the targets of the specification against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency | at most 5 cycles | 3 cycles | `clean-2`, test=lookup |
| Walk interval, L2 line in 24 cycles | at most 5.5 cycles | 4.99 cycles | `clean-2`, test=workload |
| BIST run over 17 macros | at most 20,000 cycles | 2,569 cycles | `clean-2`, test=bist |
| BIST run on the final netlist | passes | passes (gate simulation, 24 of 24 runs) | `clean-2` |
| Standard cells | about 50,000 (ceiling 100,000) | 49,358 synthesized, 51,944 placed | `synth-1`, `clean-2` |
| SLVT share | at most 32% of cells | 10.8% of 51,944 cells | `clean-2`, own floorplan check |
| Utilization and aspect | 52%, 1.6:1 | 52.0% at floorplan, 54.0% routed; core 212.11 x 132.57 um | `clean-2` |
| Reserved M7 tracks | every third | 1,128 of 3,382, none missing | `clean-2`, own floorplan check |
| Scan chains | 16, balanced within 10 flops | 478 to 479 flops, all 16 shifted | `clean-2`, own scan simulation |
| Setup slack, SS, every mode | not negative | -11.1 ps, 12 endpoints (func, mbist; open), +4.7 ns (shift); +2.2 ps in `clean-1` | `clean-2` |
| Hold slack, SS, TT and FF, every mode | not negative | +7.4 ps at FF | `clean-2` |
| Slew at every corner | at most 320 ps | worst 302.1 ps at SS | `clean-2` |
| Port register skew, clk at SS | at most 62.5 ps | 16.8 ps | `clean-2` |
| Clock insertion delay and skew, clk at WC | reported | 230 to 342 ps, 112 ps with the macros | `clean-2`, routed report |
| Clock slew at TT | at most 60 ps | 22.5 ps | `clean-2` |
| Global route overflow | none | 0 | `clean-2` |
| Router violations | none | 0 | `clean-2` |
| DRC | no class beyond a stock block's | none in the sampled windows; 1,083 M6.W.2 in `clean-1` | `clean-2` |
| LVS, equivalence, crossings | pass | pass | `clean-2` |
| Power on the workload | reported | 80.9 mW | `clean-2` |
| Static IR drop | at most 3% per rail | 0.81% (VDD), 0.69% (VSS) | `clean-2` |
| Line and branch coverage | at least 90% | 100% of lines, 100% of branches | `clean-2` |
| Mutants caught | the command's bars | 27 of 30, 18 of 20 in control | `clean-2` |
| Four-state reset simulation, final netlist | no unknown control output | none in 201 cycles | `clean-2` |
| Sign-off at 800 MHz, three modes | SIGNOFF PASS | SIGNOFF FAIL (setup at SS, record, a stale pending row) | `clean-2` |

The figures come from the runs named, whose records are in `runs/`. `clean-1` and
`clean-2` are whole `make -k signoff` runs from a clean checkout, and their figures come
from the sign-off command's report and the project's own scripts. The timing of the macros rests on their
typical-only views, so those figures, and the power and IR drop of the macros, are
estimates.

Known weaknesses:

- The 17 macros are clocked up to 112 ps after the earliest flops (342 against 230 ps at
  WC in `clean-2`), because their clock gates hang on the register tree after it is built.
- The ECO stage routes the whole block again (38 minutes at 12 threads), because the
  detailed router routed every net again along its guide when the old wires were kept
  (`eco-1`). In `clean-2` the worst path lost 22 ps in that routing, after the ECO's repair.
- `l2_req_ready` and `ls_demap_valid` pass several gates before their flops.
- Mutants 0, 11, 23 and 91 change nothing at the ports with fault-free macros, and 105
  only brings `bist_done` two cycles sooner, which the specification leaves free.
- The DRC deck runs on the 62 windows of 308 that the command samples.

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
| `make cts`, `route`, `eco`, `final` | clock tree, routing, the ECO on the routed database, fill and GDS |
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty at WC and BC, netlist, SPEF, SDC |
| `make model` | the Murphi models of the walk protocol and the lookup pipeline |
| `make reset-sim`, `reset-sim-case` | four-state reset simulation of the RTL in Icarus, and of a copy with a lost reset |
| `make scan-sim`, `scan-sim-case` | scan shift simulation of the stitched netlist, and of a wrong chain list |
| `make signoff` (with `-k`) | the flow to GDS, the sign-off command, the own scripts on the final netlist, the views, the BIST run log and the routed report (about two hours) |
| `make ci` | the landing checks |

`build/` may be a link to a folder elsewhere. Runs pin their thread count, so that a run
repeats exactly.

## Documents

The specification is in `doc/spec.rst` (Frevo-MMU Specification), the ports and registers in
`doc/interface.rst` (Frevo-MMU Interface), what chip integration needs in
`doc/integration.rst` (Frevo-MMU Integration Notes), and the review of the plan in
`doc/design_review.rst` (Frevo-MMU Design Review). Run records are in `runs/`.
