# release 1.3's bench (the copy in $(ECO_SOURCE)/tb that make eco-source patches) on release 1.2's RTL in the
# simulator, one case a line. A case whose checks release 1.3 changes must fail there; the cases that place a refusal
# at or after the clearing edge must pass, since release 1.2 never clears LAST_REFUSAL. Given release 1.3's RTL as
# BASE_RTL_FILES, every case passes and the target fails.
.PHONY: refusal-clear-on-1.2

# the new cases of the counters run, and the changed checks: clear_idle of the counters run and the ends of the phase
# and ahb runs, where CLEAR now clears LAST_REFUSAL
REFUSAL_CASES_CHANGED := refusal_pending refusal_missing refusal_invalid refusal_phase meet_refusal_before \
  refusal_age clear_idle phase priority_ahb
REFUSAL_CASES_SAME := meet_refusal_at meet_refusal_after
REFUSAL_ON_BASE ?= $(BASE_BUILD)/eco/refusal_clear_on_1.2
REFUSAL_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

refusal_plusargs = $(if $(filter phase,$(1)),+test=phase,$(if $(filter priority_ahb,$(1)),+test=priority +then=ahb,+test=counters +case=$(1)))

# one line for case $(1): its verdict, whether that is the expected one, and the first error without its time
define refusal_case
log=$(REFUSAL_ON_BASE)/$(1).log; \
$(call run_bench,$(SIMULATION_MODELS) $(BASE_RTL_FILES) $(ECO_SOURCE)/tb/extrinsic_store_tb.sv,extrinsic_store_tb,$(call refusal_plusargs,$(1)) +period_ns=$(REFUSAL_PERIOD),$$log); \
verdict=$$(grep -o "^BENCH \(PASS\|FAIL\)" $$log | tail -1); \
expected="$(if $(filter $(1),$(REFUSAL_CASES_SAME)),BENCH PASS,BENCH FAIL)"; \
first=$$(grep -m1 "^BENCH ERROR" $$log | sed 's/^BENCH ERROR [0-9]* ps, clk_s cycle [0-9]*: //' | cut -c1-140); \
if [ "$$verdict" = "$$expected" ]; then result="as expected"; else result=UNEXPECTED; status=1; fi; \
printf '%-20s %-11s %-12s %s\n' "$(1)" "$${verdict:-no verdict}" "$$result" "$$first";
endef

refusal-clear-on-1.2: eco-source
	@rm -rf $(REFUSAL_ON_BASE)
	@mkdir -p $(REFUSAL_ON_BASE)
	@status=0; \
	$(foreach case,$(REFUSAL_CASES_CHANGED) $(REFUSAL_CASES_SAME),$(call refusal_case,$(case))) \
	if [ $$status -eq 0 ]; then echo "$@: PASS, every changed case fails on release 1.2 and the cases at and after the clearing edge pass"; \
	else echo "$@: FAIL"; fi; \
	exit $$status
