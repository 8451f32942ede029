# ---------------------------------------------------------------------------
# eco.mk  Release 1.1, the first ECO on the release 1.0 layout
# ---------------------------------------------------------------------------

ECO1_SRC     = $(BUILD)/eco1/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch

.PHONY: eco1-src

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The 1.0 sources stay as they are. The ECO's RTL and bench are a copy with
# the patches applied.
eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The netlist that equivalence holds the ECO's final netlist to. It is not
# placed: the ECO edits the release 1.0 layout.
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/frevo_mmu/eco1
ECO1_LOGS    = $(FLOW_WORK)/logs/asap7/frevo_mmu/eco1
ECO1_SYNTH   = $(ECO1_RESULTS)/1_2_yosys.v
ECO1_ORFS    = $(ORFS) FLOW_VARIANT=eco1

.PHONY: eco1-synth

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_SRC)/applied
	$(ECO1_ORFS) RTL_FILES="$$(echo $(abspath $(ECO1_SRC))/rtl/*.sv)" synth

# ---------------------------------------------------------------------------
# Netlist patch on the release 1.0 database
# ---------------------------------------------------------------------------

ECO1_ORFS_CORNERS = $(ORFS_CORNERS) FLOW_VARIANT=eco1
ECO1_PATCHED      = $(ECO1_RESULTS)/6_0_eco1_patched.odb
ECO1_CONES        = $(ECO1_RESULTS)/eco1_cones.tcl
ECO1_REGISTERS    = u_ahb.state[0] u_ahb.state[2] u_ahb.hreadyout u_ahb.hresp

.PHONY: eco1-patch

eco1-patch: $(ECO1_PATCHED)

# Fan-in cones of the state machine's registers in the 1.1 netlist
$(ECO1_CONES): $(ECO1_SYNTH) scripts/eco_cones.py
	$(PYTHON_EXE) scripts/eco_cones.py $(ECO1_SYNTH) $(ECO1_REGISTERS) > $@.tmp
	mv $@.tmp $@

$(ECO1_PATCHED): $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef flow/eco1.tcl $(ECO1_CONES)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	for suffix in odb sdc spef; do \
	  cp $(FLOW_RESULTS)/6_final.$$suffix $(ECO1_RESULTS)/6_0_base.$$suffix || exit 1; \
	done
	ECO1_CONES=$(ECO1_CONES) \
	  $(ECO1_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1

# ---------------------------------------------------------------------------
# Route of the changed nets, every other wire kept
# ---------------------------------------------------------------------------

ECO1_ROUTED = $(ECO1_RESULTS)/6_1_fill.odb

.PHONY: eco1-route eco1-final

eco1-route: $(ECO1_ROUTED)

# With every other net held, the router kept 6 to 28 markers against held
# wires over 55 iterations (run eco-3), so held nets that a marker names lose
# their wires and are routed again, in up to three rounds. The router does
# not see corner spacing to held wires (run eco-4), so the built route gets
# the router's rule check, and the nets at its markers are routed again from
# the built result, every other wire held, with an obstruction at each
# marker, in up to eight checks (eco-8 settled in six); where the router cannot pass an obstruction,
# the held net at that corner is released (runs eco-5, eco-6 and eco-7).
$(ECO1_ROUTED): $(ECO1_PATCHED) flow/eco_route_keep.tcl flow/eco_splice.py
	ECO_RELEASE_ROUNDS=3 ECO_CHECK_ROUNDS=8 ECO_CHECK_ACTION=block ECO_PATCHED_ODB=$(ECO1_PATCHED) ECO_ROUTE_NETS=$(ECO1_RESULTS)/6_0_eco1_nets.txt \
	  ECO_WORK_DIR=$(ECO1_RESULTS)/route ECO_ROUTED_ODB=$@ \
	  $(ECO1_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_keep.tcl RUN_LOG_NAME_STEM=6_0_eco1_route
	cp $(ECO1_RESULTS)/6_0_base.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_0_base.sdc $(ECO1_RESULTS)/6_final.sdc

# ---------------------------------------------------------------------------
# Final report, extraction and GDS of the ECO's variant
# ---------------------------------------------------------------------------

ECO1_FINAL = $(ECO1_RESULTS)/6_final.gds

eco1-final: $(ECO1_FINAL)

$(ECO1_FINAL): $(ECO1_ROUTED)
	$(ECO1_ORFS_CORNERS) do-6_report do-gds

# ---------------------------------------------------------------------------
# Sign-off of release 1.1
# ---------------------------------------------------------------------------

ECO1_CONFIG  = signoff/frevo_mmu_eco1.toml
ECO1_NETLIST = $(BUILD)/eco1/final/frevo_mmu.v
ECO1_VIEWS   = $(CURDIR)/$(BUILD)/views_eco1

.PHONY: eco1-signoff eco1-signoff-command eco1-signoff-scripts eco1-views eco1-bist-log

eco1-signoff: eco1-signoff-command eco1-signoff-scripts eco1-views eco1-bist-log eco1-route-report

# ECO1_SIGNOFF_FLAGS=--record renews the ECO's rows of runs/signoff.csv
ECO1_SIGNOFF_FLAGS ?=

eco1-signoff-command: $(ECO1_FINAL) eco1-src
	signoff run $(ECO1_CONFIG) -j 12 $(ECO1_SIGNOFF_FLAGS) --out $(BUILD)/signoff/frevo_mmu_eco1

# The ECO adds no flip-flop, so the chains are the release 1.0 ones
eco1-signoff-scripts: $(ECO1_FINAL)
	mkdir -p $(BUILD)/eco1/final
	NETLIST_ODB=$(ECO1_RESULTS)/6_final.odb NETLIST_OUT=$(ECO1_NETLIST) openroad -exit -no_splash scripts/write_netlist.tcl
	scripts/reset_sim.sh $(BUILD)/eco1/final/reset_sim $(ECO1_NETLIST)
	scripts/scan_shift_sim.sh $(ECO1_NETLIST) $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/eco1/final/scan_sim
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(ECO1_RESULTS)/6_final.odb --floorplan $(FLOORPLAN_ODB) --config flow/config.mk

# Hand-off views of release 1.1, by the view rule of flow/flow.mk on the
# ECO's variant
eco1-views: $(ECO1_FINAL)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=eco1 VIEWS=$(ECO1_VIEWS) $(ECO1_VIEWS)/manifest.txt

# The ahb run of the 1.1 bench also reads and writes IDENT in every state
ECO1_GATESIM    = $(BUILD)/signoff/frevo_mmu_eco1/gatesim/final
ECO1_BIST_LOG   = $(ECO1_GATESIM)/run.test=bist.ones.log
# The fault run's log name holds its plusargs, so the shell finds it once
# the sign-off command has run.
ECO1_FAULT_LOG  = $$(ls $(ECO1_GATESIM)/run.test=bist_fault*.ones.log | head -1)
ECO1_IDENT_LOG  = $(ECO1_GATESIM)/run.test=ahb.ones.log

eco1-bist-log: eco1-signoff-command eco1-views
	grep -q "^BENCH PASS" "$(ECO1_BIST_LOG)"
	grep -q "^BENCH PASS" "$(ECO1_FAULT_LOG)"
	grep -q "^BENCH PASS" "$(ECO1_IDENT_LOG)"
	cp "$(ECO1_BIST_LOG)" $(ECO1_VIEWS)/frevo_mmu_bist_final.log
	cp "$(ECO1_FAULT_LOG)" $(ECO1_VIEWS)/frevo_mmu_bist_fault_final.log
	cp "$(ECO1_IDENT_LOG)" $(ECO1_VIEWS)/frevo_mmu_ident_final.log
	cd $(ECO1_VIEWS) && for view in frevo_mmu_bist_final.log frevo_mmu_bist_fault_final.log frevo_mmu_ident_final.log; do \
	  printf '%-40s %10d  %s\n' "$$view" $$(stat -c %s "$$view") $$(sha256sum "$$view" | cut -d' ' -f1); \
	done >> manifest.txt

# ---------------------------------------------------------------------------
# Routed report and picture of the ECO, new cells marked
# ---------------------------------------------------------------------------

.PHONY: eco1-route-report

eco1-route-report: $(ECO1_FINAL)
	rm -f $(ECO1_LOGS)/report_route.log
	FLOW_STAGE=6_final FLOW_IMAGE=$(FLOW_WORK)/frevo_mmu_eco1_routed.png \
	  FLOW_NEW_CELLS='^(eco1_|spare_|ident_revision_)' \
	  $(ECO1_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route

# ---------------------------------------------------------------------------
# Macro input checks and path groups of the ECO by the sign-off constraints
# ---------------------------------------------------------------------------

.PHONY: eco1-macro-report

eco1-macro-report: $(ECO1_FINAL)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=eco1 macro-report
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=eco1 group-tables
