# ---------------------------------------------------------------------------
# model.mk  Murphi model checks of the walk protocol
# ---------------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := walk_protocol lookup_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

MODEL_BINS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Models run one after the other so that no more than MODEL_THREADS cores
# are used. A time-out, a verifier error or a missing summary is a failure.
.PHONY: model
model: $(MODEL_BINS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -A2 "State Space Explored" $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "MODEL PASS $$name: $$summary"; \
	  else \
	    echo "MODEL FAIL $$name: exit $$status, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
