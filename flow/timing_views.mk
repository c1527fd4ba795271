.PHONY: timing-views handoff-timing compare-arcs

TIMING_MODES := $(MODES)
TIMING_VIEWS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),$(GRADE_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_PARASITICS := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
signoff_corner = $(patsubst $(1):%,%,$(filter $(1):%,$(SIGNOFF_CORNERS)))
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit

timing-views:
	@$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(TIMING_VIEWS) $(HANDOFF_PARASITICS)

# parasitics: sign-off's own extraction, which its timing read, and only of the layout that it read
$(foreach corner,$(CORNERS),$(eval $(VIEWS)/$(DESIGN)_$(corner).spef: $(SIGNOFF_PARASITICS)/$(call signoff_corner,$(corner)).spef))

$(HANDOFF_PARASITICS): $(FINAL_DEF)
	@cmp -s $(FINAL_DEF) $(SIGNOFF_DIR)/layout/final.def || \
	  { echo "$@: sign-off has not run on $(FINAL_DEF); run it first (signoff run $(SIGNOFF_CONFIG))"; exit 1; }
	@mkdir -p $(@D)
	cp $(filter %.spef,$^) $@

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "$@ is missing: sign-off has not run; run it first (signoff run $(SIGNOFF_CONFIG))"; exit 1

# Liberty of each mode and corner, each from a layout session of its own that loads that corner's
# libraries alone and reads its handed-off parasitics
$(foreach corner,$(CORNERS),$(eval $(filter %_$(corner).lib,$(TIMING_VIEWS)): $(VIEWS)/$(DESIGN)_$(corner).spef))

$(TIMING_VIEWS): private THREADS := 1
$(TIMING_VIEWS): $(GRADE_VIEWS)/$(DESIGN)_%.lib: $(FINAL) $(FLOW_SCRIPTS)/timing_view.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)
	@mkdir -p $(@D)
	WITHOUT_PORT_DRIVERS=1 VIEW_MODE=$(call run_mode,$*) VIEW_CORNER=$(call run_corner,$*) \
	  VIEW_LIBS="$(call corner_libs,$(call run_corner,$*))" VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(call run_corner,$*).spef \
	  VIEW_LIBERTY=$@ $(call run_layout,$(FLOW_SCRIPTS)/timing_view.tcl,$(LOGS)/7_views_$(GRADE)_$*.log)

# timing of the handed-off files alone: netlist, the kit's Liberty, the views' parasitics and the constraints
HANDOFF_DIR := $(CHECKS_DIR)/handoff_timing
HANDOFF_NETLIST ?= $(VIEWS)/$(DESIGN).v
HANDOFF_SDC_func ?= $(GRADE_VIEWS)/$(DESIGN)_func.sdc
HANDOFF_SDC_shift ?= $(GRADE_VIEWS)/$(DESIGN)_shift.sdc
HANDOFF_SDC_capture ?= $(GRADE_VIEWS)/$(DESIGN)_capture.sdc
HANDOFF_DRIVER := sg13g2_buf_4
SIGNOFF_REPORT := $(SIGNOFF_DIR)/report.json
# the hand-off constraints fix each port budget's reference register from the slow and fast corners, where
# sign-off picks it again at each corner; at typical that moved the worst slack by up to 2.7 ps
HANDOFF_AGREEMENT_PS ?= 5
HANDOFF_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).txt))

# the netlist and constraints are checked for, not made: the abstract views' own rules write them
require_handoff = $(call require,$(1),$(HANDOFF_NETLIST)) && $(call require,$(1),$(HANDOFF_SDC_func)) && \
  $(call require,$(1),$(HANDOFF_SDC_shift)) && $(call require,$(1),$(HANDOFF_SDC_capture))

handoff-timing:
	@$(call require_handoff,$@)
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_RUNS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(HANDOFF_RUNS); \
	$(PYTHON) scripts/check_figures.py --name $@ --matrix --table $(HANDOFF_DIR)/summary.rst $(HANDOFF_RUNS) \
	  > $(HANDOFF_DIR)/summary.txt; \
	status=$$?; \
	cat $(HANDOFF_DIR)/summary.txt; \
	exit $$status

# port arcs of each view against flat timing of the handed-off files; ARC_VIEWS names another folder of views
ARC_DIR := $(CHECKS_DIR)/compare_arcs
ARC_VIEWS ?= $(GRADE_VIEWS)
# the project's constraints, whose port delays can be replaced: deleting one that names a reference pin
# crashes the timer
ARC_SDC_func := $(SDC_FILE)
ARC_SDC_shift := $(SHIFT_SDC_FILE)
ARC_SDC_capture := $(CAPTURE_SDC_FILE)
ARC_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),$(ARC_DIR)/$(mode)_$(corner).tsv))
# An optimistic arc can hide a miss at the top, so it is held to a tenth of the 0.1 ns hold margin that repair
# keeps. A pessimistic one only costs the top margin. The view's timer takes the state-dependent arcs of AND-OR
# cells more pessimistically than sign-off's, by up to 40 ps of hold at slow on the valid inputs.
ARC_OPTIMISTIC_PS ?= 10
ARC_PESSIMISTIC_PS ?= 50

compare-arcs:
	@$(call require_handoff,$@)
	@$(MAKE) --no-print-directory timing-views
	@mkdir -p $(ARC_DIR)
	@rm -f $(ARC_RUNS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(ARC_RUNS); \
	$(PYTHON) scripts/compare_arcs.py --design $(DESIGN) --views $(ARC_VIEWS) --flat $(ARC_DIR) --modes $(TIMING_MODES) \
	  --corners $(CORNERS) --optimistic-ps $(ARC_OPTIMISTIC_PS) --pessimistic-ps $(ARC_PESSIMISTIC_PS) \
	  --table $(ARC_DIR)/summary.rst > $(ARC_DIR)/summary.txt; \
	status=$$?; \
	cat $(ARC_DIR)/summary.txt; \
	exit $$status

run = $(basename $(@F))

$(HANDOFF_RUNS) $(ARC_RUNS): $(HANDOFF_PARASITICS) FORCE
	@mkdir -p $(@D)
	@HANDOFF_MODE=$(call run_mode,$(run)) HANDOFF_CORNER=$(call run_corner,$(run)) \
	HANDOFF_LIBS="$(call corner_libs,$(call run_corner,$(run)))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	HANDOFF_SPEF=$(VIEWS)/$(DESIGN)_$(call run_corner,$(run)).spef HANDOFF_SDC=$(if $(filter %.tsv,$@),$(ARC_SDC_$(call run_mode,$(run))),$(HANDOFF_SDC_$(call run_mode,$(run)))) \
	SIGNOFF_REPORT=$(SIGNOFF_REPORT) SIGNOFF_CORNER=$(call signoff_corner,$(call run_corner,$(run))) \
	AGREEMENT_PS=$(HANDOFF_AGREEMENT_PS) HANDOFF_DRIVER=$(HANDOFF_DRIVER) $(if $(filter %.tsv,$@),WITHOUT_PORT_DRIVERS=1 ARC_RESULT=$@,HANDOFF_RESULT=$@) \
	$(HANDOFF_STA) flow/checks/handoff_timing.tcl > $(basename $@).log 2>&1 || \
	  { rm -f $@; echo "$(run): the timing session failed:"; grep -i "error" $(basename $@).log | tail -3; exit 1; }
