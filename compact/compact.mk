# ---------------------------------------------------------------------------
# compact.mk  Release 1.2, the compact derivative
# ---------------------------------------------------------------------------

COMPACT_SRC     = $(BUILD)/compact/src
COMPACT_LAYOUT  = $(BUILD)/compact/layout
COMPACT_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch compact/compact_rtl.patch compact/compact_bench.patch

COMPACT_CONFIG_MK    = flow/compact/config.mk
COMPACT_ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG_MK) \
                       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=compact NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
COMPACT_ORFS_CORNERS = $(COMPACT_ORFS) CORNERS="WC BC"
COMPACT_RESULTS      = $(FLOW_WORK)/results/asap7/frevo_mmu/compact
COMPACT_LOGS         = $(FLOW_WORK)/logs/asap7/frevo_mmu/compact
COMPACT_REPORTS      = $(FLOW_WORK)/reports/asap7/frevo_mmu/compact

.PHONY: compact-src compact-rtl-synth compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-eco compact-final \
        compact-place-report

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The 1.2 sources are the 1.0 RTL and bench with the 1.1 patches and the 1.2
# patches applied. The layout copy differs from them only in the revision
# bits, which are zero there and come from tie cells in the layout.
compact-src: $(COMPACT_SRC)/applied $(COMPACT_LAYOUT)/applied

$(COMPACT_SRC)/applied: $(COMPACT_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  patch -s -p1 -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	touch $@

$(COMPACT_LAYOUT)/applied: $(COMPACT_SRC)/applied compact/layout_rtl.patch
	rm -rf $(COMPACT_LAYOUT)
	mkdir -p $(COMPACT_LAYOUT)
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_LAYOUT)/
	patch -s -p1 -d $(COMPACT_LAYOUT) < compact/layout_rtl.patch
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the true 1.2 sources
# ---------------------------------------------------------------------------

# The netlist that equivalence holds the layout to. It is not placed.
COMPACT_RTL_SYNTH = $(FLOW_WORK)/results/asap7/frevo_mmu/compact_rtl/1_2_yosys.v

compact-rtl-synth: $(COMPACT_RTL_SYNTH)

$(COMPACT_RTL_SYNTH): $(COMPACT_SRC)/applied
	$(COMPACT_ORFS) FLOW_VARIANT=compact_rtl RTL_FILES="$$(echo $(abspath $(COMPACT_SRC))/rtl/*.sv)" synth

# ---------------------------------------------------------------------------
# Stages of the layout
# ---------------------------------------------------------------------------

compact-synth: $(COMPACT_LAYOUT)/applied
	$(COMPACT_ORFS) synth

compact-floorplan: compact-synth
	$(COMPACT_ORFS) floorplan

# The revision ties read their value from the true 1.2 sources
compact-place: compact-floorplan $(COMPACT_SRC)/applied
	COMPACT_IDENT_RTL=$(abspath $(COMPACT_SRC))/rtl/mmu_ahb.sv $(COMPACT_ORFS) place

COMPACT_SHIFT_HOLD_ODB = $(COMPACT_RESULTS)/4_2_shift_hold.odb

compact-cts: compact-place
	$(COMPACT_ORFS_CORNERS) cts
	$(MAKE) --no-print-directory $(COMPACT_SHIFT_HOLD_ODB)

$(COMPACT_SHIFT_HOLD_ODB): $(COMPACT_RESULTS)/4_1_cts.odb
	SHIFT_SDC=$(CURDIR)/constraints/frevo_mmu_shift.sdc \
	  $(COMPACT_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $@ $(COMPACT_RESULTS)/4_cts.odb

# Global route alone, to judge a layout before detailed routing
compact-grt: compact-cts
	$(COMPACT_ORFS_CORNERS) SETUP_SLACK_MARGIN=40 $(COMPACT_RESULTS)/5_1_grt.odb

compact-route: compact-cts
	$(COMPACT_ORFS_CORNERS) SETUP_SLACK_MARGIN=40 route

COMPACT_ECO_ODB = $(COMPACT_RESULTS)/5_4_eco.odb

compact-eco: compact-route
	$(MAKE) --no-print-directory $(COMPACT_ECO_ODB)

$(COMPACT_ECO_ODB): $(COMPACT_RESULTS)/5_3_fillcell.odb flow/eco.tcl
	ECO_EXTRACT_ONLY=1 \
	  $(COMPACT_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=10 ECO_REPAIR=1 ECO_ROUTE=full ECO_EDITS_TCL= \
	  $(COMPACT_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(COMPACT_RESULTS)/5_route.odb

compact-final: compact-eco
	$(COMPACT_ORFS_CORNERS) finish

# ---------------------------------------------------------------------------
# Placed timing, congestion and picture
# ---------------------------------------------------------------------------

compact-place-report: compact-place
	FLOW_ODB=$(COMPACT_RESULTS)/3_place.odb FLOW_IMAGE=$(FLOW_WORK)/frevo_mmu_compact_placed.png \
	  $(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# ---------------------------------------------------------------------------
# Routed report and picture, revision and spare cells marked
# ---------------------------------------------------------------------------

.PHONY: compact-route-report compact-group-report

COMPACT_FINAL = $(COMPACT_RESULTS)/6_final.gds

compact-route-report: compact-final
	rm -f $(COMPACT_LOGS)/report_route.log
	FLOW_STAGE=6_final FLOW_IMAGE=$(FLOW_WORK)/frevo_mmu_compact_routed.png \
	  FLOW_NEW_CELLS='^(spare_|ident_)' \
	  $(COMPACT_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route

COMPACT_GROUPS_DIR = $(COMPACT_REPORTS)/groups

compact-group-report: compact-final
	mkdir -p $(COMPACT_GROUPS_DIR)
	for mode in func mbist shift; do for corner in WC BC; do \
	  report=$(COMPACT_GROUPS_DIR)/$${mode}_$$corner.txt; rm -f $$report; \
	  GROUP_MODE=$$mode GROUP_CORNER=$$corner GROUP_ODB=$(COMPACT_RESULTS)/6_final.odb \
	  GROUP_SPEF=$(COMPACT_RESULTS)/6_final.spef GROUP_REPORT=$$report \
	    $(COMPACT_ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/report_groups.tcl \
	    RUN_LOG_NAME_STEM=groups_$${mode}_$$corner; \
	  test -s $$report || { echo "no report: $$report"; exit 1; }; \
	done; done

# ---------------------------------------------------------------------------
# Sign-off of release 1.2
# ---------------------------------------------------------------------------

COMPACT_SIGNOFF = signoff/frevo_mmu_compact.toml
COMPACT_NETLIST = $(BUILD)/compact/final/frevo_mmu.v
COMPACT_VIEWS   = $(CURDIR)/$(BUILD)/views_compact

.PHONY: compact-signoff compact-signoff-command compact-signoff-scripts compact-views compact-bist-log

compact-signoff: compact-signoff-command compact-signoff-scripts compact-views compact-bist-log \
                 compact-route-report compact-group-report compact-views-compare-case

# COMPACT_SIGNOFF_FLAGS=--record renews the rows of frevo_mmu_compact in runs/signoff.csv
COMPACT_SIGNOFF_FLAGS ?=

compact-signoff-command: compact-final compact-src $(COMPACT_RTL_SYNTH)
	signoff run $(COMPACT_SIGNOFF) -j 12 $(COMPACT_SIGNOFF_FLAGS) --out $(BUILD)/signoff/frevo_mmu_compact

compact-signoff-scripts: compact-final
	mkdir -p $(BUILD)/compact/final
	NETLIST_ODB=$(COMPACT_RESULTS)/6_final.odb NETLIST_OUT=$(COMPACT_NETLIST) openroad -exit -no_splash scripts/write_netlist.tcl
	scripts/reset_sim.sh $(BUILD)/compact/final/reset_sim $(COMPACT_NETLIST)
	scripts/scan_shift_sim.sh $(COMPACT_NETLIST) $(COMPACT_RESULTS)/scan_chains.txt $(BUILD)/compact/final/scan_sim
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(COMPACT_RESULTS)/6_final.odb \
	  --floorplan $(COMPACT_RESULTS)/2_floorplan.odb --config $(COMPACT_CONFIG_MK)

compact-views: compact-final
	$(MAKE) --no-print-directory $(COMPACT_VIEWS)/manifest.txt

# The ahb run of the bench also reads and writes IDENT in every state
COMPACT_GATESIM    = $(BUILD)/signoff/frevo_mmu_compact/gatesim/final
COMPACT_BIST_LOG   = $(COMPACT_GATESIM)/run.test=bist.ones.log
# The fault run's log name holds its plusargs, so the shell finds it once
# the sign-off command has run.
COMPACT_FAULT_LOG  = $$(ls $(COMPACT_GATESIM)/run.test=bist_fault*.ones.log | head -1)
COMPACT_IDENT_LOG  = $(COMPACT_GATESIM)/run.test=ahb.ones.log

compact-bist-log: compact-signoff-command compact-views
	grep -q "^BENCH PASS" "$(COMPACT_BIST_LOG)"
	grep -q "^BENCH PASS" "$(COMPACT_FAULT_LOG)"
	grep -q "^BENCH PASS" "$(COMPACT_IDENT_LOG)"
	cp "$(COMPACT_BIST_LOG)" $(COMPACT_VIEWS)/frevo_mmu_bist_final.log
	cp "$(COMPACT_FAULT_LOG)" $(COMPACT_VIEWS)/frevo_mmu_bist_fault_final.log
	cp "$(COMPACT_IDENT_LOG)" $(COMPACT_VIEWS)/frevo_mmu_ident_final.log
	cd $(COMPACT_VIEWS) && for view in frevo_mmu_bist_final.log frevo_mmu_bist_fault_final.log frevo_mmu_ident_final.log; do \
	  printf '%-40s %10d  %s\n' "$$view" $$(stat -c %s "$$view") $$(sha256sum "$$view" | cut -d' ' -f1); \
	done >> manifest.txt

# ---------------------------------------------------------------------------
# Landing checks of the compact layout, through global placement
# ---------------------------------------------------------------------------

.PHONY: compact-ci compact-ci-place compact-check-design compact-check-early compact-check-floorplan

COMPACT_GLOBAL_ODB = $(COMPACT_RESULTS)/3_3_place_gp.odb

compact-ci: compact-check-early compact-check-floorplan

compact-check-design: compact-src
	signoff run $(COMPACT_SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/compact_design

compact-ci-place: compact-floorplan $(COMPACT_SRC)/applied
	COMPACT_IDENT_RTL=$(abspath $(COMPACT_SRC))/rtl/mmu_ahb.sv $(COMPACT_ORFS) $(COMPACT_GLOBAL_ODB)
	FLOW_ODB=$(COMPACT_GLOBAL_ODB) $(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -E "not found|unconstrained endpoint|CHECK FAIL" $(COMPACT_LOGS)/ci_checks.log

compact-check-early: compact-ci-place
	signoff run $(COMPACT_SIGNOFF) --early $(COMPACT_GLOBAL_ODB) --out $(BUILD)/signoff/compact_early

compact-check-floorplan: compact-ci-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(COMPACT_GLOBAL_ODB) \
	  --floorplan $(COMPACT_RESULTS)/2_floorplan.odb --config $(COMPACT_CONFIG_MK)

# Views of the compact block and the model comparison's known bad input
include flow/compact/views.mk
