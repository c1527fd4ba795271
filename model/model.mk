MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_NAMES := sector_protocol bank_pipeline bank_pipeline_4banks

# the protocol model's environment can always act, so its liveness property
# checks for deadlock instead of the checker's stuck-state search
MODEL_FLAGS_sector_protocol := --deadlock-detection off
MODEL_FLAGS_bank_pipeline :=
MODEL_FLAGS_bank_pipeline_4banks :=

# copies that the checker must reject with the message given here: the
# four-bank model with the released block's reorder indexing, and the protocol
# model with toggles that overtake a reset, as the two-stage synchronizers let
# them
MODEL_FAULTS := bank_pipeline_released_indexing bank_pipeline_decoder_parity sector_protocol_two_stage_synchronizers
MODEL_FAULT_bank_pipeline_released_indexing := detector reorder entry written while full
MODEL_FAULT_bank_pipeline_decoder_parity := decoder reorder entry written while full
MODEL_FAULT_sector_protocol_two_stage_synchronizers := snapshot taken from a corrupted holding register
MODEL_FLAGS_sector_protocol_two_stage_synchronizers := $(MODEL_FLAGS_sector_protocol)

# the copy fails in more than one way, and one thread keeps the search breadth
# first so that it always stops at the shortest trace
MODEL_THREADS_sector_protocol_two_stage_synchronizers := 1

FOUR_BANKS := s/^  NUM_BANKS: 8;$$/  NUM_BANKS: 4;/
DETECTOR_BY_BANK := s/^  DETECTOR_ENTRIES: 8 \/ NUM_BANKS;$$/  DETECTOR_ENTRIES: 1;/
DECODER_BY_PARITY := s/^  DECODER_ENTRIES: 16 \/ NUM_BANKS;$$/  DECODER_ENTRIES: 2;/
UNHELD_REQUEST := s/^  if !core_reset_bus then$$/  if false then/
UNHELD_ACKNOWLEDGE := s/^  if !bus_reset_core then$$/  if false then/

.PHONY: model model-released-indexing $(MODEL_NAMES:%=model-%) $(MODEL_FAULTS:%=model-%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_FAULTS:%=$(MODEL_DIR)/%.c)

model: $(MODEL_NAMES:%=model-%)

model-released-indexing: $(MODEL_FAULTS:%=model-%)

# the copies differ from model/bank_pipeline.m only in their constants
$(MODEL_DIR)/bank_pipeline_4banks.m: model/bank_pipeline.m model/model.mk
	mkdir -p $(MODEL_DIR)
	sed '$(FOUR_BANKS)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(MODEL_DIR)/bank_pipeline_released_indexing.m: model/bank_pipeline.m model/model.mk
	mkdir -p $(MODEL_DIR)
	sed -e '$(FOUR_BANKS)' -e '$(DETECTOR_BY_BANK)' -e '$(DECODER_BY_PARITY)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 3

$(MODEL_DIR)/bank_pipeline_decoder_parity.m: model/bank_pipeline.m model/model.mk
	mkdir -p $(MODEL_DIR)
	sed -e '$(FOUR_BANKS)' -e '$(DECODER_BY_PARITY)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(MODEL_DIR)/sector_protocol_two_stage_synchronizers.m: model/sector_protocol.m model/model.mk
	mkdir -p $(MODEL_DIR)
	sed -e '$(UNHELD_REQUEST)' -e '$(UNHELD_ACKNOWLEDGE)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(MODEL_DIR)/%.c: model/%.m model/model.mk
	mkdir -p $(MODEL_DIR)
	rumur --threads $(or $(MODEL_THREADS_$*),$(MODEL_THREADS)) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(or $(MODEL_THREADS_$*),$(MODEL_THREADS)) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -E -A2 "error trace for|violated" $(MODEL_DIR)/$*.log; \
	sed -n '/^Status:/,$$p' $(MODEL_DIR)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/$*.log

# a fault copy passes only when the checker stops on its own fault
$(MODEL_FAULTS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -E -A2 "error trace for|violated" $(MODEL_DIR)/$*.log; \
	echo "steps in the trace: $$(grep -c '^Rule ' $(MODEL_DIR)/$*.log)"; \
	sed -n '/^Status:/,$$p' $(MODEL_DIR)/$*.log; \
	test $$status -ne 0 && grep -q "Assertion failed: .*: $(MODEL_FAULT_$*)$$" $(MODEL_DIR)/$*.log
