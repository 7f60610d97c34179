# C0 ORDERING MODELS
# C0's models are copies of the models in model/ with eco/c0_model.patch applied, so that model/ stays
# as A0, B0 and the speed grade were checked with. They are translated, compiled and judged as in
# make model, and run outside CI.
C0_MODEL_BUILD := $(C0_BUILD)/model
C0_MODELS      := ordering_messages intake_pipeline
C0_MODEL_PATCH := eco/c0_model.patch

.PHONY: c0-model
c0-model: $(C0_MODELS:%=$(C0_MODEL_BUILD)/%)
	@set -e; for m in $(C0_MODELS); do \
	  echo "c0 model $$m"; \
	  if ! $(C0_MODEL_BUILD)/$$m > $(C0_MODEL_BUILD)/$$m.log 2>&1; then \
	    tail -n 60 $(C0_MODEL_BUILD)/$$m.log; echo "c0 model $$m: FAIL"; exit 1; \
	  fi; \
	  grep -q "No error found" $(C0_MODEL_BUILD)/$$m.log || { echo "c0 model $$m: no verdict"; exit 1; }; \
	  grep "states, " $(C0_MODEL_BUILD)/$$m.log; \
	done

$(C0_MODEL_BUILD)/stamp: $(C0_MODELS:%=model/%.m) $(C0_MODEL_PATCH)
	rm -rf $(C0_MODEL_BUILD)
	mkdir -p $(C0_MODEL_BUILD)
	cp $(C0_MODELS:%=model/%.m) $(C0_MODEL_BUILD)/
	patch -s -d $(C0_BUILD) -p1 --no-backup-if-mismatch < $(C0_MODEL_PATCH)
	touch $@

$(C0_MODEL_BUILD)/%.c: $(C0_MODEL_BUILD)/stamp
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR) --deadlock-detection $(model_deadlock_$*) \
	  --output $@ $(C0_MODEL_BUILD)/$*.m

$(C0_MODEL_BUILD)/%: $(C0_MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread
