MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_NAMES := sector_protocol bank_pipeline

# the protocol model's environment can always act, so its liveness property
# checks for deadlock instead of the checker's stuck-state search
MODEL_FLAGS_sector_protocol := --deadlock-detection off
MODEL_FLAGS_bank_pipeline :=

.PHONY: model $(MODEL_NAMES:%=model-%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_DIR)/%.c: model/%.m model/model.mk
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -E -A2 "error trace for|violated" $(MODEL_DIR)/$*.log; \
	sed -n '/^Status:/,$$p' $(MODEL_DIR)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/$*.log
