# Frevo-MMU

Frevo-MMU is the memory management unit that each core of a 16-core server processor carries.
It translates the instruction and data addresses of the core's eight threads through a 2-way
and a 4-way TLB, walks per-thread hashed page tables over the L2 on a miss with six walk slots,
and takes its table configuration and BIST control over AHB-Lite. It is one flat ASAP7 block of
about 50,000 cells and 17 SRAM macros at 800 MHz, level `frevo_mmu`.

![Routed block](doc/images/frevo_mmu_routed.png)

The picture shows the routed block (run `clean-3` in runs/, drawn by `flow/layout_image.py`
from the routed database): the DTLB macros on the west, the ITLB in the north centre, the
walk cache on the south edge, and the miss queue and table configuration stores east of
centre. Light blue is wiring on M2 to M4, blue on M5 and M6, and orange on M7.

## Status

Release 1.1 of Frevo-MMU is signed off by run `clean-7`: `make -k` with the targets of
`make signoff` except `compact-signoff`, from a clean checkout at commit d9c6c3c with an
empty build folder. It rebuilt release 1.0, signed it off with `signoff/frevo_mmu.toml`,
applied the ECO and signed that off with `signoff/frevo_mmu_eco1.toml`: SIGNOFF PASS for
both in `func`, `mbist` and `shift` at SS, TT and FF, with the setup and hold checks of the
macro inputs derated by 10% (55 ps in place of the Liberty's 50 ps) as the specification
states, and with `signoff/pending` empty. The own scripts passed on both final netlists.
The release run (`signoff run signoff/frevo_mmu_eco1.toml --release`, run `release-3`) on
the same build gave SIGNOFF PASS with 30 checks passed.

Release 1.1 adds the read-only identification register IDENT at AHB address 0x108
(0x464D0101: part number 0x464D, revision 1.1), 55 spare cells in five clusters and 16
revision tie pairs that a metal-only change can flip, as an ECO on the release 1.0 layout.
From 1.1 on, the views carry a maximum and a minimum timing model at each corner, with the
derate and the shortest clock-to-output paths that the 1.0 models left out.

The RTL and bench changes are patches in `eco/`, the netlist patch is `flow/eco1.tcl`, and
the kept-wire route is `flow/eco_route_keep.tcl`. The 1.0 and 1.1 flow stages leave the
macro check derate out (`MACRO_CHECK_DERATE=0`), so that make rebuilds the released
layouts. In `clean-7` the rebuilt 1.0 database equals release 1.0 in netlist, placement
and pins, and its SPEF differs only in its date line. The ECO added 167 cells and removed
21 gates left without a load, moved and resized none, and the sign-off counts 250 nets
rerouted. The route kept the wires of 52,235 untouched nets byte for byte. It routed the
215 changed nets and 25 held nets that the router's markers named, among them the clock
nets `hclk` and `clknet_leaf_361_clk`. The router keeps plain spacing to held (special)
wires but not corner spacing, so the route runs the router's own rule check and reroutes
the nets at its markers with obstructions there. The markers went 31, 13, 12, 8, 5 and 0
over six checks (47.1 minutes at 12 threads). The records of the ECO runs are in `runs/`,
and the picture of the ECO with its new cells marked is
`doc/images/frevo_mmu_eco1_routed.png`, drawn from the database of run `clean-6`, which
`clean-7` rebuilt unchanged.

| Release 1.1 figure | Limit or goal | Measured (`clean-7`) |
|---|---|---|
| Setup slack at SS, func and mbist | not negative | +51.7 ps (release 1.0: +52.2 ps) |
| Hold slack at SS, TT and FF, macro checks at 55 ps | not negative | +26.6, +14.5 and +2.3 ps |
| IDENT reads, bench and final netlist | OKAY, no wait state, in every state | 220 transfers, at most 0 wait states |
| Cells added, removed, moved, resized | at most 200 added, none moved | 167, 21, 0, 0 |
| Nets rerouted | at most 300 | 250 of about 52,500 |
| Cells placed, cell area | reported | 51,306, 7,120.2 um2 |
| Power on the workload | reported | 81.05 mW (an estimate) |
| Timing models against the block | no arc more optimistic | 0.00 ps on every compared arc at SS and FF |
| Sign-off, three modes, three corners | SIGNOFF PASS | SIGNOFF PASS, base and ECO; release run `release-3` PASS |

Release 1.0 of Frevo-MMU was built from commit 782a080 by run `clean-3`, a `make -k signoff`
from a clean checkout, run as successive make calls on one build while the checkout
advanced through commits that changed no input of a stage already run (its record in
`runs/` lists them). Its sign-off gave SIGNOFF PASS in `func`, `mbist` and `shift` at SS,
TT and FF, and the project's own scripts passed on its final netlist. The release run
(`signoff run ... --release`, run `release-1`) on the same build gave SIGNOFF PASS as well.

The RTL was frozen at commit 6cd403f, with a core of 212.112 by 132.570 um (28,119.7 um2)
in a die of 216.432 by 136.890 um (29,627.4 um2). One RTL change followed the freeze, with
its reason from the clean-2 timing report (Frevo-MMU Specification, section 14.1). The
walker registers its bucket compare operands in cycle 3 and loads a free fill entry from
its slot, which took its fill paths from -11.1 ps to the positive side, and the block's
worst setup path at SS is now an input port path at +52.2 ps. The flow holds the core at
the frozen outline, and the macro clocks are balanced to the median flop arrival.
`signoff/pending` held nothing for release 1.0.

The following table gives the targets of the specification against the measured results
of release 1.0; the figures of release 1.1 are in the table above and in the release notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency | at most 5 cycles | 3 cycles, RTL and final netlist | `clean-3`, test=lookup |
| Walk interval, L2 line in 24 cycles | at most 5.5 cycles | 4.99 cycles | `clean-3`, test=workload |
| BIST run over 17 macros | at most 20,000 cycles | 2,569 cycles | `clean-3`, test=bist |
| BIST with planted faults, final netlist | flags exactly the faulty macros | BIST_FAIL 0x00016842 as planted | `clean-3`, test=bist_fault |
| Standard cells | about 50,000 (ceiling 100,000) | 49,156 synthesized, 51,144 placed | `clean-3` |
| SLVT share | at most 32% of cells | 6.9% of 51,144 cells | `clean-3`, own floorplan check |
| Die area | at most 29,628 um2 | 29,627.4 um2 | `clean-3` |
| Utilization and aspect | 52%, 1.6:1 | 51.9% at floorplan, 53.8% routed; core 212.11 x 132.57 um | `clean-3` |
| Reserved M7 tracks | every third | 1,128 of 3,382, none missing, all open in the LEF abstract | `clean-3`, own floorplan check |
| Scan chains | 16, balanced within 10 flops | 482 to 483 flops, all 16 shifted | `clean-3`, own scan simulation |
| Setup slack at SS, func and mbist | not negative | +52.2 ps (`l2_req_ready` into the L2 request address) | `clean-3` |
| Setup slack at SS, shift | not negative | +4.64 ns | `clean-3` |
| Hold slack at SS, TT and FF, every mode | not negative | +26.6 ps SS, +14.5 ps TT, +5.6 ps FF | `clean-3` |
| Tag path setup at SS (tag read, compare, hit flop) | one cycle | +365.1 ps in func and in mbist | `clean-3`, group report |
| Slew at every corner | at most 320 ps | worst 265.1 ps at SS | `clean-3` |
| Port register skew, clk at SS | at most 62.5 ps | 22.1 ps | `clean-3` |
| Clock insertion delay at SS | reported | flops 282 to 325 ps, macros 293 to 317 ps | `clean-3`, group report |
| Clock slew at TT | at most 60 ps | 17.9 ps | `clean-3` |
| Global route overflow | none | 0 | `clean-3` |
| Router violations | none | 0 | `clean-3` |
| DRC | no class beyond a stock block's | none in the sampled windows | `clean-3` |
| LVS, equivalence, crossings | pass | pass | `clean-3` |
| Power on the workload | reported | 81.1 mW (63.4 mW macros, an estimate) | `clean-3` |
| Static IR drop | at most 3% per rail | 0.81% (VDD), 0.69% (VSS) | `clean-3` |
| Line and branch coverage | at least 90% | 100% of lines, 100% of branches | `clean-3` |
| Mutants caught | the command's bars | 100% of all modules, 95% in control (survivor 91 argued equivalent) | `clean-3` |
| Four-state reset simulation, final netlist | no unknown control output | none in 201 cycles | `clean-3` |
| Sign-off at 800 MHz, three modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `clean-3` |

The tag path (tag macro read, collar multiplexer, four-way compare, hit flag into one flop)
has +365.1 ps of setup at SS and +252.3 ps of hold at FF in func and in mbist, by
`flow/report_groups.tcl` on the final database. In shift the macros are not clocked through
their gates in OpenSTA, so the group report finds no tag path there, and the sign-off
command's setup check of shift, which times them, passes with +4.64 ns.

The figures come from the sign-off command's report and the project's own scripts on the
`clean-3` build, whose record is in `runs/`. The timing of the macros rests on their
typical-only views, so those figures, and the power and IR drop of the macros, are
estimates.

Known weaknesses:

- The worst hold path of release 1.1 at FF is a macro write (ITLB tag, way 1) with +2.3 ps
  against the derated 55 ps check. It is met, but it is the block's least margin, and it
  rests on the typical-only macro view.
- The flow's written SDC (`frevo_mmu.sdc`, and `frevo_mmu_model.sdc` taken from it) has a
  different digest in each clean build of the same 1.0 database (release-1, release-2 and
  `clean-7`), at the same size. The released copies are not kept, so the differing lines
  have not been read; the timing models written from it are byte-identical.
- The 1.0 ECO stage routes the whole block again (37 minutes at 12 threads). The 1.1 ECO
  keeps the wires of untouched nets by routing the changed ones against them as special
  wires. The router does not keep corner spacing to those wires, so the route takes its
  own rule check and up to eight rounds of reroutes (47 minutes in `clean-7`, settling at
  the sixth check). It releases the held nets that its markers name,
  25 of them in 1.1, so not every untouched wire is kept.
- `l2_req_ready` passes a hold buffer and four gates before the L2 request address
  register. It is the worst setup path at SS (+52.2 ps) and the south input budget is the
  most used (555 of 600 ps).
- The release 1.0 Liberty models leave the 5% derate out of their setup and hold values
  and give the longest clock-to-output for the shortest. The 1.1 views correct both, but
  their clock-to-output is exact only at the 10 fF of the comparison (a few ps off at
  other loads, Frevo-MMU Integration Notes).
- Mutant 91 of the control draw (the walker's table read request held high) is argued
  equivalent in the specification's test plan and has no failing run.
- The DRC deck runs on the 62 windows of 308 that the command samples.
- `make views` of the rebuilt 1.0 base now writes the corrected maximum and minimum models
  (`frevo_mmu_WC_max.lib` and the like) in place of the 1.0 models, so the 1.0 model files
  of release-1 are not rebuilt; the 1.0 database, netlist and placement are (`clean-7`).

## Tools

The project needs the following installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module.
`make model` also needs Debian's `rumur` package and gcc.

## Use

The test command is `bash .ci/run`, which passed in 24 minutes on this machine at commit
67e8ab0, with an empty HOME. It runs the design,
bench, coverage and mutant checks of the block and of the compact derivative in the
background while it synthesizes, floorplans and places both through global placement. It
then holds the placed designs to their constraints (`signoff --early`) and floorplan
targets, runs the four-state reset simulation and the scan shift simulation, and shows
that each of the three own checks fails on a bad input, as does the mbist constraints'
check of the collar select pin.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place` | flow stages under `build/flow/`, a database after each |
| `make cts`, `route`, `eco`, `final` | clock tree, routing, the ECO on the routed database, fill and GDS |
| `make views` | hand-off views under `build/views/`: GDS, LEF abstract, maximum and minimum Liberty at WC and BC, netlist, SPEF, final and per-mode SDC, scan description, manifest with sizes and SHA-256 |
| `make check-abstract-case` | the abstract check on the LEF, and on a copy with one reserved M7 track blocked |
| `make group-report`, `congestion-report` | worst setup and hold by path group and mode, layer use and worst-path detours of the final database |
| `make handoff-figures` | the figures of the Integration Notes from the build; a missing figure fails it |
| `make model` | the Murphi models of the walk protocol and the lookup pipeline |
| `make reset-sim`, `reset-sim-case` | four-state reset simulation of the RTL in Icarus, and of a copy with a lost reset |
| `make scan-sim`, `scan-sim-case` | scan shift simulation of the stitched netlist, and of a wrong chain list |
| `make signoff` (with `-k`) | the flow to GDS, the sign-off command, the own scripts on the final netlist, the views, the BIST run logs, the routed, group, congestion and macro reports, the abstract check and the hand-off figures, then the base comparison, the whole release 1.1 ECO with its sign-off, and the compact derivative (`compact-signoff`, specification section 18, not yet signed off). Without `compact-signoff` it took 2 hours 59 minutes at 12 threads in `clean-7` |
| `make macro-report`, `eco1-macro-report` | worst paths into the macro inputs in each mode at WC and BC, with the derate on their checks and at library values (the second also writes the ECO's group reports) |
| `make eco1-src`, `eco1-synth` | release 1.1 sources (the 1.0 sources with the patches of `eco/`) and their synthesis |
| `make eco1-patch`, `eco1-route`, `eco1-final` | the netlist patch on the 1.0 database, the kept-wire route and the final stage of the `eco1` variant |
| `make eco1-signoff` | sign-off of release 1.1, own scripts on its netlist, its views in `build/views_eco1/` and its routed picture |
| `make base-compare` | the rebuilt 1.0 database against the digests of release-1 |
| `make ci` | the landing checks |

The ECO stage (`make eco`) repairs the routed database and routes the whole block again.
`ECO_EDITS_TCL=FILE` adds later edits, `ECO_REPAIR=0` leaves the repair out for a
metal-only change, and `ECO_ROUTE=keep` keeps the wires of untouched nets, which is open
(run `eco-2`).

`build/` may be a link to a folder elsewhere. Runs pin their thread count, so that a run
repeats exactly.

## Documents

The specification is in `doc/spec.rst` (Frevo-MMU Specification), the ports and registers in
`doc/interface.rst` (Frevo-MMU Interface), what chip integration needs in
`doc/integration.rst` (Frevo-MMU Integration Notes), and the review of the plan in
`doc/design_review.rst` (Frevo-MMU Design Review), and what release 1.0 contains in
`doc/release.rst` (Frevo-MMU Release Notes). Run records are in `runs/`.
