# ---------------------------------------------------------------------------
# views.mk  Hand-off views of the compact derivative
# ---------------------------------------------------------------------------

COMPACT_VIEW_SCRIPTS = flow/compact/views.tcl flow/compact/views_compare.tcl flow/views_sdc.tcl \
                       flow/abstract.tcl flow/scan_description.tcl scripts/check_floorplan.py

.PHONY: compact-views-compare-case

# ---------------------------------------------------------------------------
# Views and manifest
# ---------------------------------------------------------------------------

# The same views as release 1.0, under the same file names. The timing
# models are written one corner a session, from the final SDC without
# set_driving_cell, and checked against the block over their load range in
# sta. The manifest comes last, once every view is written and both checks
# have passed.
$(COMPACT_VIEWS)/manifest.txt: $(addprefix $(COMPACT_RESULTS)/6_final.,odb gds spef sdc v) $(COMPACT_VIEW_SCRIPTS)
	rm -rf $(COMPACT_VIEWS)
	mkdir -p $(COMPACT_VIEWS)
	cp $(COMPACT_RESULTS)/6_final.gds $(COMPACT_VIEWS)/frevo_mmu.gds
	cp $(COMPACT_RESULTS)/6_final.v $(COMPACT_VIEWS)/frevo_mmu.v
	cp $(COMPACT_RESULTS)/6_final.sdc $(COMPACT_VIEWS)/frevo_mmu.sdc
	cp $(COMPACT_RESULTS)/6_final.spef $(COMPACT_VIEWS)/frevo_mmu.spef
	cp -r constraints $(COMPACT_VIEWS)/
	for mode in func mbist shift; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(COMPACT_VIEWS) $(COMPACT_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	  test -s $(COMPACT_VIEWS)/frevo_mmu_$$mode.sdc || exit 1; \
	done
	grep -v '^set_driving_cell' $(COMPACT_RESULTS)/6_final.sdc > $(COMPACT_VIEWS)/frevo_mmu_model.sdc
	for corner in WC BC; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(COMPACT_VIEWS) $(COMPACT_ORFS_CORNERS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/compact/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  test -s $(COMPACT_VIEWS)/frevo_mmu_$${corner}_max.lib -a -s $(COMPACT_VIEWS)/frevo_mmu_$${corner}_min.lib || exit 1; \
	done
	VIEW_DIR=$(COMPACT_VIEWS) $(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	VIEW_DIR=$(COMPACT_VIEWS) $(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_description.tcl RUN_LOG_NAME_STEM=views_scan
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --lef $(COMPACT_VIEWS)/frevo_mmu.lef \
	  --odb $(COMPACT_RESULTS)/6_final.odb --config $(COMPACT_CONFIG_MK) > $(COMPACT_LOGS)/views_lef.log 2>&1; \
	  status=$$?; cat $(COMPACT_LOGS)/views_lef.log; exit $$status
	for corner in WC BC; do \
	  rm -f $(COMPACT_LOGS)/views_compare_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(COMPACT_VIEWS) $(COMPACT_ORFS_CORNERS) OPENROAD_EXE=$$(command -v sta) run \
	    RUN_SCRIPT=$(CURDIR)/flow/compact/views_compare.tcl RUN_LOG_NAME_STEM=views_compare_$$corner || exit 1; \
	  grep -qx 'VIEWS COMPARE PASS' $(COMPACT_LOGS)/views_compare_$$corner.log || exit 1; \
	done
	cd $(COMPACT_VIEWS) && find . -type f ! -name '$(notdir $@)*' -printf '%P\n' | sort | while read -r view; do \
	  printf '%-40s %10d  %s\n' "$$view" $$(stat -c %s "$$view") $$(sha256sum "$$view" | cut -d' ' -f1); \
	done > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Model comparison on a known bad input
# ---------------------------------------------------------------------------

# The comparison must fail on a copy of the slow max model whose clock to
# output of if_rsp_pa[0] is 2 ps early at the lightest load, and name that
# arc. It runs in a folder of its own, so that the views and their reports
# stay as written.
COMPACT_VIEWS_CASE = $(FLOW_WORK)/views_compact_case

compact-views-compare-case: $(COMPACT_VIEWS)/manifest.txt
	rm -rf $(COMPACT_VIEWS_CASE)
	mkdir -p $(COMPACT_VIEWS_CASE)
	cd $(COMPACT_VIEWS) && cp frevo_mmu.v frevo_mmu.spef frevo_mmu_model.sdc frevo_mmu_WC_min.lib $(COMPACT_VIEWS_CASE)/
	awk -v pin='if_rsp_pa[0]' -f tests/cases/model_optimistic.awk \
	  $(COMPACT_VIEWS)/frevo_mmu_WC_max.lib > $(COMPACT_VIEWS_CASE)/frevo_mmu_WC_max.lib
	rm -f $(COMPACT_LOGS)/views_compare_case.log
	! VIEW_CORNER=WC VIEW_DIR=$(COMPACT_VIEWS_CASE) $(COMPACT_ORFS_CORNERS) OPENROAD_EXE=$$(command -v sta) \
	  REPORTS_DIR=$(COMPACT_VIEWS_CASE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/compact/views_compare.tcl RUN_LOG_NAME_STEM=views_compare_case
	grep -F 'FAIL optimistic: if_rsp_pa[0] max rise on clk at 1.44 fF' $(COMPACT_LOGS)/views_compare_case.log
	grep -x 'VIEWS COMPARE FAIL: 1 arc optimistic' $(COMPACT_LOGS)/views_compare_case.log
