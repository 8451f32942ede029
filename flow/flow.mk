# ---------------------------------------------------------------------------
# flow.mk  Flow stages from synthesis to GDS and views
# ---------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(CURDIR)/build/flow
# base is release 1.0; the report and view rules also serve an ECO's variant
FLOW_VARIANT  ?= base
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/frevo_mmu/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/frevo_mmu/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/frevo_mmu/$(FLOW_VARIANT)

# Twelve threads on every stage
FLOW_THREADS   = 12

# Yosys maps flops to DFFHQx4, which has no scan twin, unless it is barred.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Releases 1.0 and 1.1 were laid out before the macros' setup and hold checks
# took their derate, so their stages leave it off and rebuild as released.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" MACRO_CHECK_DERATE=0

# Both corners from the clock tree on, so that hold is repaired at the fast one
ORFS_CORNERS = $(ORFS) CORNERS="WC BC"

# The final report saves pictures through the GUI, which needs a display
# platform even in batch mode.
export QT_QPA_PLATFORM = offscreen

# CI's checks read the globally placed, stitched database.
SYNTH_ODB      = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB  = $(FLOW_RESULTS)/2_floorplan.odb
GLOBAL_ODB     = $(FLOW_RESULTS)/3_3_place_gp.odb
DETAILED_ODB   = $(FLOW_RESULTS)/3_place.odb
PLACED_ODB     = $(GLOBAL_ODB)
OPENROAD_PYTHON = openroad -exit -no_splash -threads $(FLOW_THREADS) -python

.PHONY: synth floorplan place cts route eco final views ci-place place-report route-report check-floorplan-case

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# The shift mode hold repair overwrites the tree stage's result, from which
# global routing starts.
SHIFT_HOLD_ODB = $(FLOW_RESULTS)/4_2_shift_hold.odb

cts: place
	$(ORFS_CORNERS) cts
	$(MAKE) --no-print-directory -f flow/flow.mk $(SHIFT_HOLD_ODB)

$(SHIFT_HOLD_ODB): $(FLOW_RESULTS)/4_1_cts.odb
	SHIFT_SDC=$(CURDIR)/constraints/frevo_mmu_shift.sdc \
	  $(ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $@ $(FLOW_RESULTS)/4_cts.odb

# Repair at global routing keeps 40 ps of setup slack, since the worst path
# lost 37 ps from global route estimates to extracted parasitics.
route: cts
	$(ORFS_CORNERS) SETUP_SLACK_MARGIN=40 route

# Repair on the routed and extracted database. Its result replaces the
# routing stage's database, from which the final stage starts. The block is
# extracted in a session of its own, since extraction rewrites the wires.
# ECO_EDITS_TCL names a file of later edits, ECO_REPAIR = 0 leaves the
# repair out for a metal-only change, and ECO_ROUTE = keep keeps the wires of
# untouched nets.
ECO_ODB        = $(FLOW_RESULTS)/5_4_eco.odb
ECO_EDITS_TCL ?=
ECO_REPAIR    ?= 1
ECO_ROUTE     ?= full

eco: route
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO_ODB)

$(ECO_ODB): $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl $(ECO_EDITS_TCL)
	ECO_EXTRACT_ONLY=1 \
	  $(ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=10 ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE=$(ECO_ROUTE) \
	  ECO_EDITS_TCL=$(abspath $(ECO_EDITS_TCL)) \
	  $(ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Fill, final report with extracted parasitics, and the merged GDS
final: eco
	$(ORFS_CORNERS) finish

# ---------------------------------------------------------------------------
# Landing checks, through global placement
# ---------------------------------------------------------------------------

# CI stops after global placement and stitching. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply pin
# off its net; pdn.tcl has already checked the grid itself.
ci-place: floorplan
	$(ORFS) $(GLOBAL_ODB)
	FLOW_ODB=$(GLOBAL_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -E "not found|unconstrained endpoint|CHECK FAIL" $(FLOW_LOGS)/ci_checks.log

# ---------------------------------------------------------------------------
# Placed timing at the slow corner, worst paths and layout picture
# ---------------------------------------------------------------------------

place-report: place
	FLOW_ODB=$(DETAILED_ODB) FLOW_IMAGE=$(FLOW_WORK)/frevo_mmu_placed.png \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# ---------------------------------------------------------------------------
# Routed timing at both corners and layout picture
# ---------------------------------------------------------------------------

route-report: final
	FLOW_STAGE=6_final FLOW_IMAGE=$(FLOW_WORK)/frevo_mmu_routed.png \
	  $(ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route

# ---------------------------------------------------------------------------
# Macro input checks with and without their derate
# ---------------------------------------------------------------------------

.PHONY: macro-report

# Every mode at both corners, one session each, on the variant's final
# database, which must exist
macro-report:
	for mode in func mbist shift; do \
	  for corner in WC BC; do \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner $(ORFS_CORNERS) run \
	      RUN_SCRIPT=$(CURDIR)/flow/report_macro_checks.tcl RUN_LOG_NAME_STEM=macro_checks_$${mode}_$$corner || exit 1; \
	  done; \
	done
	grep -H "^macro checks" $(FLOW_LOGS)/macro_checks_*.log > $(FLOW_REPORTS)/macro_checks.txt && cat $(FLOW_REPORTS)/macro_checks.txt

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS         ?= $(CURDIR)/build/views
VIEWS_MANIFEST = $(VIEWS)/manifest.txt

views: final
	$(MAKE) --no-print-directory -f flow/flow.mk $(VIEWS_MANIFEST)

# The timing models are written one corner a session, from the final SDC
# without set_driving_cell. The platform has one extraction rule set, so one
# SPEF serves both corners. The model comparison runs in sta, since it links
# a second design. The manifest comes last, once every view is written and the
# abstract has passed its check.
$(VIEWS_MANIFEST): $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.spef \
                   flow/views.tcl flow/views_sdc.tcl flow/abstract.tcl flow/scan_description.tcl flow/views_compare.tcl scripts/check_floorplan.py
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/frevo_mmu.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/frevo_mmu.v
	cp $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/frevo_mmu.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/frevo_mmu.spef
	cp -r constraints $(VIEWS)/
	for mode in func mbist shift; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(VIEWS) $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode; \
	  test -s $(VIEWS)/frevo_mmu_$$mode.sdc || exit 1; \
	done
	grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(VIEWS)/frevo_mmu_model.sdc
	for corner in WC BC; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(ORFS_CORNERS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	VIEW_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	VIEW_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_description.tcl RUN_LOG_NAME_STEM=views_scan
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --lef $(VIEWS)/frevo_mmu.lef \
	  --odb $(FLOW_RESULTS)/6_final.odb --config flow/config.mk > $(FLOW_LOGS)/views_lef.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/views_lef.log; exit $$status
	for corner in WC BC; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(ORFS_CORNERS) OPENROAD_EXE=$$(command -v sta) run \
	    RUN_SCRIPT=$(CURDIR)/flow/views_compare.tcl RUN_LOG_NAME_STEM=views_compare_$$corner || exit 1; \
	done
	cd $(VIEWS) && find . -type f ! -name '$(notdir $@)*' -printf '%P\n' | sort | while read -r view; do \
	  printf '%-40s %10d  %s\n' "$$view" $$(stat -c %s "$$view") $$(sha256sum "$$view" | cut -d' ' -f1); \
	done > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Floorplan check on a known bad input
# ---------------------------------------------------------------------------

# check_floorplan.py must fail on a copy of the placed block with one fault of
# each kind, and name every fault in tests/cases/floorplan_bad.expected.
check-floorplan-case: ci-place
	CASE_IN=$(GLOBAL_ODB) CASE_OUT=$(FLOW_WORK)/floorplan_bad.odb \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) tests/cases/floorplan_bad.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_WORK)/floorplan_bad.odb \
	  --floorplan $(FLOORPLAN_ODB) --config flow/config.mk > $(FLOW_LOGS)/floorplan_bad.log 2>&1
	while read -r line; do \
	  grep -qF -- "$$line" $(FLOW_LOGS)/floorplan_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/floorplan_bad.expected

# ---------------------------------------------------------------------------
# Abstract check on a known bad input
# ---------------------------------------------------------------------------

.PHONY: check-abstract-case

# check_floorplan.py --lef must fail on a copy of the abstract whose M7
# obstruction covers one reserved track, and name it as in
# tests/cases/abstract_bad.expected.
check-abstract-case: views
	awk -f tests/cases/abstract_bad.awk $(VIEWS)/frevo_mmu.lef > $(FLOW_WORK)/abstract_bad.lef
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --lef $(FLOW_WORK)/abstract_bad.lef \
	  --odb $(FLOW_RESULTS)/6_final.odb --config flow/config.mk > $(FLOW_LOGS)/abstract_bad.log 2>&1
	while read -r line; do \
	  grep -qF -- "$$line" $(FLOW_LOGS)/abstract_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/abstract_bad.expected

# ---------------------------------------------------------------------------
# Worst slack by path group
# ---------------------------------------------------------------------------

.PHONY: group-report group-tables

GROUPS_DIR = $(FLOW_REPORTS)/groups

# One session for each mode and corner, on the final database and its SPEF.
# The stock run target keeps the status of its log pipe, so a missing report
# is what fails the rule.
group-report: final
	$(MAKE) --no-print-directory -f flow/flow.mk group-tables

# On the variant's final database, which must exist
group-tables:
	mkdir -p $(GROUPS_DIR)
	for mode in func mbist shift; do for corner in WC BC; do \
	  report=$(GROUPS_DIR)/$${mode}_$$corner.txt; rm -f $$report; \
	  GROUP_MODE=$$mode GROUP_CORNER=$$corner GROUP_ODB=$(FLOW_RESULTS)/6_final.odb \
	  GROUP_SPEF=$(FLOW_RESULTS)/6_final.spef GROUP_REPORT=$$report \
	    $(ORFS_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/report_groups.tcl \
	    RUN_LOG_NAME_STEM=groups_$${mode}_$$corner; \
	  test -s $$report || { echo "no report: $$report"; exit 1; }; \
	done; done

# ---------------------------------------------------------------------------
# Layer usage and worst-path detours
# ---------------------------------------------------------------------------

.PHONY: congestion-report

# Slow corner only, so that the worst paths are those of setup at SS
congestion-report: final
	rm -f $(FLOW_LOGS)/report_congestion.log
	FLOW_STAGE=6_final $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_congestion.tcl RUN_LOG_NAME_STEM=report_congestion
	grep -q "Nets of both path sets that use M5 or M6" $(FLOW_LOGS)/report_congestion.log
