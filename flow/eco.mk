.PHONY: eco-source eco

# registers whose next state release 1.1 changes
ECO_REGISTERS := u_control.done_count u_control.error_count

# sources of release 1.1: a copy of rtl/ and tb/ with the patches of eco/ applied
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	@rm -rf $(ECO_SOURCE)
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)

ifeq ($(REVISION),1.1)
# the ECO stage on the finished database of release 1.0, which make builds first
BASE_FINAL := $(BASE_FLOW_DIR)/final.odb
BASE_NETLIST := $(BASE_BUILD)/synth/$(DESIGN).v
ECO_CONES := $(FLOW_DIR)/eco_cones.tcl

eco: $(FINAL)

$(SIGNATURES)/synth.sig: eco-source

$(BASE_FINAL): FORCE
	@$(MAKE) --no-print-directory REVISION=1.0 RTL_FILES="$(BASE_RTL_FILES)" finish

$(ECO_CONES): $(NETLIST) $(BASE_FINAL) scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $(NETLIST) --base $(BASE_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
	  $(addprefix --register ,$(ECO_REGISTERS)) --output $@ --summary $(FLOW_DIR)/eco_cones.txt

$(SIGNATURES)/eco.sig: $(ECO_CONES) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) FORCE
	@$(PYTHON) scripts/signature.py $@ $(BASE_FINAL) $(ECO_CONES) $(SDC_FILE) $(SHIFT_SDC_FILE) $(LAYOUT_SLOW_LIBS) \
	  $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/cone_edits.tcl $(EXTRACTION_RULES) THREADS=$(THREADS)

$(FINAL): $(SIGNATURES)/eco.sig
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_BASE=$(BASE_FINAL) ECO_CONES=$(ECO_CONES) ECO_EDITS=$(FLOW_SCRIPTS)/cone_edits.tcl \
	  $(call run_layout,$(FLOW_SCRIPTS)/eco.tcl,$(LOGS)/6_eco.log)
	@cat $(REPORTS)/eco_final.txt
endif

# the abstract of release 1.1 against release 1.0's, and the swept cells against the sign-off exceptions
.PHONY: eco-checks compare-abstract eco-removed
BASE_ABSTRACT ?= $(BASE_FLOW_DIR)/views/$(DESIGN).lef
ECO_REMOVED ?= $(REPORTS)/eco_removed_cells.txt

eco-checks: compare-abstract eco-removed

compare-abstract:
	@$(call require,$@,$(BASE_ABSTRACT))
	@$(call require,$@,$(VIEWS)/$(DESIGN).lef)
	@if cmp -s $(BASE_ABSTRACT) $(VIEWS)/$(DESIGN).lef; then \
	  echo "$@: PASS, $(VIEWS)/$(DESIGN).lef equals $(BASE_ABSTRACT) byte for byte"; \
	else \
	  echo "$@: FAIL, the abstracts differ:"; diff $(BASE_ABSTRACT) $(VIEWS)/$(DESIGN).lef | head -20; exit 1; \
	fi

eco-removed:
	@$(call require,$@,$(ECO_REMOVED))
	@$(PYTHON) scripts/check_eco_removed.py --removed $(ECO_REMOVED) --config $(SIGNOFF_CONFIG)

# the counters run of release 1.1's testbench on release 1.0's RTL: each case of a changed behaviour must fail
# there, and the reset cases, whose behaviour is unchanged, must pass
COUNTER_CASES_CHANGED := saturation clear_saturated clear_idle clear_traffic meet_error meet_success
COUNTER_CASES_SAME := reset_idle reset_traffic
COUNTERS_ON_BASE := $(BASE_BUILD)/eco/counters_on_1.0
FIRST_PERIOD := 8.695

.PHONY: counters-on-1.0
counters-on-1.0: eco-source
	@mkdir -p $(COUNTERS_ON_BASE)
	@status=0; \
	for case in $(COUNTER_CASES_CHANGED) $(COUNTER_CASES_SAME); do \
	  log=$(COUNTERS_ON_BASE)/$$case.log; \
	  $(call run_bench,$(SIMULATION_MODELS) $(BASE_RTL_FILES) $(ECO_SOURCE)/tb/extrinsic_store_tb.sv,extrinsic_store_tb,+test=counters +case=$$case +period_ns=$(FIRST_PERIOD),$$log); \
	  verdict=$$(grep -o "BENCH \(PASS\|FAIL\)" $$log | tail -1); \
	  expected=$$(case " $(COUNTER_CASES_SAME) " in *" $$case "*) echo "BENCH PASS";; *) echo "BENCH FAIL";; esac); \
	  first=$$(grep -m1 "BENCH ERROR" $$log | cut -c1-100); \
	  if [ "$$verdict" = "$$expected" ]; then result="as expected"; else result=UNEXPECTED; status=1; fi; \
	  printf '%-16s %-11s %-13s %s\n' "$$case" "$${verdict:-no verdict}" "$$result" "$$first"; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS, every changed case fails on release 1.0 and the reset cases pass"; \
	else echo "$@: FAIL"; fi; \
	exit $$status
