# MODEL CHECKING OF THE ORDERING PROTOCOL
MODEL_BUILD    := build/model
MODEL_THREADS  ?= 4
MODELS         := ordering_messages intake_pipeline
MODEL_CFLAGS   := -std=c11 -O2 -mcx16

# Unpacked states and a 1 GiB start for the state set cut the run time by a
# third, at about 1.5 GB of memory for the larger model.
MODEL_RUMUR    := --pack-state off --set-capacity 1073741824

# The pipeline model clocks every state, so it checks deadlock with its own watchdog.
model_deadlock_ordering_messages := stuck
model_deadlock_intake_pipeline   := off

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@set -e; for m in $(MODELS); do \
	  echo "model $$m"; \
	  if ! $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; then \
	    tail -n 60 $(MODEL_BUILD)/$$m.log; echo "model $$m: FAIL"; exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model $$m: no verdict"; exit 1; }; \
	  grep "states, " $(MODEL_BUILD)/$$m.log; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR) --deadlock-detection $(model_deadlock_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread
