# PROTOCOL MODELS
# The swap pipeline runs in both revisions. Revision B's copy differs only in its REVISION constant.
MODEL_DIR := $(BUILD)/model
MODEL_NAMES := lcas_messages swap_pipeline swap_pipeline_revb
MODEL_THREADS ?= 4
MODEL_LIMIT_S ?= 600

# Every run is made, so that one failing run does not hide the others.
model:
	@$(MAKE) --no-print-directory -k $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/swap_pipeline_revb.m: model/swap_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  REVISION: 0;/  REVISION: 1;/' $< > $@.tmp
	grep -q '^  REVISION: 1;' $@.tmp
	mv $@.tmp $@

$(MODEL_DIR)/swap_pipeline_revb.c: $(MODEL_DIR)/swap_pipeline_revb.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -std=c11 -O3 -mcx16 -o $@ $< -lpthread

# A run that errs, crashes or passes the time limit fails the target, with the error and the
# last lines of its log.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@echo "running $(notdir $<), at most $(MODEL_LIMIT_S) s"
	@timeout $(MODEL_LIMIT_S) $< > $@.tmp 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -h -m1 -A2 "error trace for the error" $@.tmp; tail -n 6 $@.tmp; \
	  echo "$(notdir $<) ended with exit $$status, see $@.tmp"; exit 1; \
	fi
	@grep -q "No error found" $@.tmp
	@mv $@.tmp $@
	@grep -A2 "State Space Explored" $@ | tail -n 1
