# Murphi models of the reorder window, run outside CI

BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
RUMURFLAGS = --threads $(THREADS) --value-type int32_t
CFLAGS = -O2 -mcx16

MODELS = window_messages window_pipeline

# each run stops after five minutes
LIMIT = timeout 300

.PHONY: model counterexamples clean

# a run always starts afresh
model:
	rm -f $(MODELS:%=$(BUILD)/%.log)
	$(MAKE) $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# message model: a state with no enabled rule is a deadlock
$(BUILD)/window_messages.c: window_messages.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --deadlock-detection stuck --output $@ $<

# pipeline model: one rule is one cycle, so deadlock is its own invariant
$(BUILD)/window_pipeline.c: window_pipeline.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	$(LIMIT) $< > $@ 2>&1 || { grep -v "states explored" $@ | tail -40; exit 1; }
	@grep -A6 "^Status" $@ | grep -v "^\s*$$"

# Each variant restores one rule as first written and must fail.
VARIANTS = \
  window_messages:CLAMP_AT_EXPIRY_ONLY \
  window_pipeline:BYPASS_AS_WRITTEN \
  window_pipeline:SKIP_PASSES_INSERT \
  window_pipeline:PARK_WAIT_IN_PIPE \
  window_pipeline:UPPER_AFTER_STEP

counterexamples: | $(BUILD)
	@for variant in $(VARIANTS); do \
	  model=$${variant%%:*}; switch=$${variant##*:}; \
	  name=$$model.$$switch; \
	  sed "s/^\(  $$switch:\) false;/\1 true;/" $$model.m > $(BUILD)/$$name.m; \
	  detection=stuck; [ $$model = window_pipeline ] && detection=off; \
	  $(RUMUR) $(RUMURFLAGS) --deadlock-detection $$detection --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  else \
	    echo "$$name: `grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'`"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
