# PROTOCOL MODELS

MODEL_SRC := $(ROOT)/formal
MODEL_OUT := $(BUILD)/formal
MODEL_THREADS := 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := zone_protocol bank_pipeline

# The bank model's clock rule always fires, so only the zone model can get stuck.
zone_protocol_DEADLOCK := stuck
bank_pipeline_DEADLOCK := off

# Known faults, as model:CONSTANT
MODEL_FAULTS := zone_protocol:SKIP_ZONE zone_protocol:EARLY_DRAIN bank_pipeline:EARLY_DRAIN

.PHONY: model model-faults

$(MODEL_OUT)/%: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_OUT)/,$(MODELS))
	@set -e; for name in $(MODELS); do \
	  echo "model $$name"; \
	  /usr/bin/time -f "model $$name: %e s" $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1 \
	    || { tail -n 40 $(MODEL_OUT)/$$name.log; exit 1; }; \
	  grep -A2 "State Space Explored" $(MODEL_OUT)/$$name.log | tail -n 1; \
	done

# Each fault must give a counterexample; the traces stay in the logs.
model-faults:
	@set -e; mkdir -p $(MODEL_OUT); for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; constant=$${fault##*:}; variant=$(MODEL_OUT)/$${name}_$$constant; \
	  sed "s/^  $$constant: false;/  $$constant: true;/" $(MODEL_SRC)/$$name.m > $$variant.m; \
	  grep -q "^  $$constant: true;" $$variant.m; \
	  deadlock=$$(case $$name in bank_pipeline) echo off;; *) echo stuck;; esac); \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$variant.c $$variant.m; \
	  cc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
	  if $$variant > $$variant.log 2>&1; then echo "$$fault: no counterexample"; exit 1; fi; \
	  echo "$$fault: $$(grep -m1 -A2 'error trace' $$variant.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  echo "  trace in $$variant.log, $$(grep -c '^Rule' $$variant.log) steps"; \
	done
