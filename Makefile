# ---------------------------------------------------------------------------
# Makefile  Frevo-MMU build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/frevo_mmu.toml
THREADS ?= 4

PYTHON_EXE ?= python3

.PHONY: base-compare eco1-base-compare handoff-figures macro-report all ci ci-flow check-design check-early check-floorplan reset-sim reset-sim-case scan-sim scan-sim-case mbist-sdc-case model signoff signoff-command signoff-scripts bist-log clean

all: place

# ---------------------------------------------------------------------------
# Flow stages and protocol models
# ---------------------------------------------------------------------------

include flow/flow.mk
include model/model.mk
include eco/eco.mk
include compact/compact.mk

# ---------------------------------------------------------------------------
# Checks run on every landing
# ---------------------------------------------------------------------------

ci: check-design ci-flow

# The flow's own Makefile is not safe to run in parallel, so .ci/run starts
# check-design in the background and runs this target alone.
ci-flow: check-early check-floorplan check-floorplan-case reset-sim reset-sim-case scan-sim-case mbist-sdc-case

check-design:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/design

check-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: ci-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --floorplan $(FLOORPLAN_ODB) --config flow/config.mk

reset-sim:
	scripts/reset_sim.sh $(BUILD)/reset_sim

# The same simulation on a copy whose BIST done flag has lost its reset
reset-sim-case:
	rm -rf $(BUILD)/reset_case
	mkdir -p $(BUILD)/reset_case
	cp -r rtl tb scripts $(BUILD)/reset_case/
	cd $(BUILD)/reset_case && patch -s -p1 < $(CURDIR)/tests/cases/reset_sim_lost_reset.patch
	cd $(BUILD)/reset_case && ! scripts/reset_sim.sh out
	grep -q "^RESET SIM FAIL" $(BUILD)/reset_case/out/run.log

# ---------------------------------------------------------------------------
# Scan shift simulation of the stitched netlist, and of a wrong chain list
# ---------------------------------------------------------------------------

SCAN_NETLIST = $(BUILD)/scan_sim/placed.v

scan-sim: ci-place
	mkdir -p $(BUILD)/scan_sim
	NETLIST_ODB=$(GLOBAL_ODB) NETLIST_OUT=$(SCAN_NETLIST) openroad -exit -no_splash scripts/write_netlist.tcl
	scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/scan_sim

# The chain list of the same netlist with chain 3 one flop short must fail
scan-sim-case: scan-sim
	mkdir -p $(BUILD)/scan_sim_bad
	awk -f tests/cases/scan_chain_short.awk $(FLOW_RESULTS)/scan_chains.txt > $(BUILD)/scan_sim_bad/chains.txt
	! scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(BUILD)/scan_sim_bad/chains.txt $(BUILD)/scan_sim_bad
	grep -q "^SCAN SIM FAIL: 1 of 16 chains" $(BUILD)/scan_sim_bad/run.log
	grep -q "^chain  3: .* FAILED" $(BUILD)/scan_sim_bad/run.log

# ---------------------------------------------------------------------------
# Memory test constraints on a renamed collar select register
# ---------------------------------------------------------------------------

# The mbist constraints must stop with an error on a copy of the placed block
# whose collar select register has another name. check-early reads them on
# the block as placed, where they must pass.
MBIST_CASE_LOG = $(FLOW_LOGS)/mbist_collar_renamed.log

mbist-sdc-case: ci-place
	! CASE_IN=$(GLOBAL_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/mbist_collar_renamed.tcl \
	  RUN_LOG_NAME_STEM=mbist_collar_renamed > /dev/null 2>&1
	grep -q "mbist: 0 pins match u_bist.b128_sel" $(MBIST_CASE_LOG)

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Full sign-off from a clean checkout, hours long
# ---------------------------------------------------------------------------

# Run with make -k, so that the project's own scripts run whatever the verdict.
FINAL_ODB     = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(BUILD)/final/frevo_mmu.v

signoff: signoff-command signoff-scripts views bist-log route-report group-report congestion-report check-abstract-case handoff-figures \
         macro-report base-compare eco1-signoff eco1-base-compare eco1-macro-report compact-signoff

# The rebuilt release 1.0 database against the digests of its release run
base-compare: final
	set -o pipefail; scripts/base_compare.sh $(FLOW_RESULTS) eco/release_1.0.sha256 | tee $(BUILD)/base_compare.txt

# The rebuilt release 1.1 database and views against the digests of its
# release run
eco1-base-compare: eco1-final eco1-views
	set -o pipefail; scripts/base_compare.sh $(BUILD) eco/release_1.1.sha256 "release 1.1" | tee $(BUILD)/base_compare_eco1.txt

# Worst paths to the macro inputs, by flow.mk's rule on the final database
macro-report: final

# Figures of the Integration Notes, printed from this build. A figure that
# cannot be found fails the target.
handoff-figures: signoff-command bist-log route-report group-report
	$(PYTHON_EXE) scripts/handoff_figures.py --run "$(notdir $(CURDIR))" $(BUILD) > $(BUILD)/handoff_figures.txt; \
	  status=$$?; cat $(BUILD)/handoff_figures.txt; exit $$status

# The BIST runs of the final netlist, fault-free and with planted faults, from
# the sign-off command's gate simulation
BIST_LOG       = $(BUILD)/signoff/frevo_mmu/gatesim/final/run.test=bist.ones.log
# The fault run's log name holds its plusargs, so the shell finds it once
# the sign-off command has run.
BIST_FAULT_LOG = $$(ls $(BUILD)/signoff/frevo_mmu/gatesim/final/run.test=bist_fault*.ones.log | head -1)

bist-log: views
	grep -q "^BENCH PASS" "$(BIST_LOG)"
	grep -q "^BENCH PASS" "$(BIST_FAULT_LOG)"
	cp "$(BIST_LOG)" $(VIEWS)/frevo_mmu_bist_final.log
	cp "$(BIST_FAULT_LOG)" $(VIEWS)/frevo_mmu_bist_fault_final.log
	cd $(VIEWS) && for view in frevo_mmu_bist_final.log frevo_mmu_bist_fault_final.log; do \
	  printf '%-40s %10d  %s\n' "$$view" $$(stat -c %s "$$view") $$(sha256sum "$$view" | cut -d' ' -f1); \
	done >> manifest.txt

# SIGNOFF_FLAGS=--record renews the block's rows of runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-command: final
	signoff run $(CONFIG) -j 12 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/frevo_mmu

signoff-scripts: final
	mkdir -p $(BUILD)/final
	NETLIST_ODB=$(FINAL_ODB) NETLIST_OUT=$(FINAL_NETLIST) openroad -exit -no_splash scripts/write_netlist.tcl
	scripts/reset_sim.sh $(BUILD)/final/reset_sim $(FINAL_NETLIST)
	scripts/scan_shift_sim.sh $(FINAL_NETLIST) $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/final/scan_sim
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB) --floorplan $(FLOORPLAN_ODB) --config flow/config.mk
