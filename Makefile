# ---------------------------------------------------------------------------
# Makefile  Frevo-MMU build, checks and hand-off views
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/frevo_mmu.toml
THREADS ?= 4

.PHONY: all ci check-design check-early check-floorplan reset-sim scan-sim model signoff clean

all: place

# ---------------------------------------------------------------------------
# Flow stages and protocol models
# ---------------------------------------------------------------------------

include flow/flow.mk
include model/model.mk

# ---------------------------------------------------------------------------
# Checks run on every landing
# ---------------------------------------------------------------------------

# The bench and mutants run beside the flow, so run this with make -j2 or more.
ci: check-design check-early check-floorplan check-floorplan-case reset-sim

check-design:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/design

check-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: ci-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --floorplan $(FLOORPLAN_ODB) --config flow/config.mk

reset-sim:
	scripts/reset_sim.sh $(BUILD)/reset_sim

clean:
	rm -rf $(BUILD)/*
