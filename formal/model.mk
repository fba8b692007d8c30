# ============================================================================
# model.mk
# Murphi protocol models of the list update rules
# ============================================================================

MODEL_DIR      ?= formal
MODEL_BUILD    ?= build/formal
MODEL_NAMES    := list_messages slice_pipeline
MODEL_THREADS  ?= 2
MODEL_TIMEOUT  ?= 300
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16 -pthread

# Deliberately broken rule of each model, switched on only for model-bad
BROKEN_list_messages  := BROKEN_RETIRE
BROKEN_slice_pipeline := BROKEN_SNAPSHOT

.PHONY: model model-bad
.SECONDARY:

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%_bad.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $(BROKEN_$*) *: \)false;/\1true;/' $< > $@
	grep -q '^  $(BROKEN_$*) *: true;' $@

$(MODEL_BUILD)/%_bad.c: $(MODEL_BUILD)/%_bad.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only on rumur's own pass line within the time limit.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -a -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -1 | awk '{print $$1}'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, past $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -aq 'No error found' $$log || [ -z "$$states" ]; then \
	    echo "model $$name: FAIL, see $$log"; status=1; \
	  else \
	    echo "model $$name: PASS, $$states states, $$seconds s"; \
	  fi; \
	done; \
	exit $$status

# Each broken variant must be caught
model-bad: $(addprefix $(MODEL_BUILD)/,$(addsuffix _bad,$(MODEL_NAMES)))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$${name}_bad.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$${name}_bad > $$log 2>&1; \
	  code=$$?; \
	  reason=$$(grep -a -A2 'error trace for the error' $$log | sed -n 3p | sed 's/^[[:space:]]*//; s/^.*: //'); \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -aq 'error(s) found' $$log; then \
	    echo "model-bad $$name: caught ($$reason)"; \
	  else \
	    echo "model-bad $$name: FAIL, broken rule not caught, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
