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
