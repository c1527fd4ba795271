# the design: the released block (eight 512x64 SRAMs, closed at the speed grade's 8.0 ns and signed off at 125 and
# 115 MHz) or its derivative with four 1024x64 SRAMs (closed and signed off at 115 MHz alone), each in a build
# folder of its own
DESIGN ?= extrinsic_store
THREADS ?= 8
PYTHON ?= python3

ifeq ($(DESIGN),extrinsic_store)
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
BASE_BUILD := build
TOP_RTL_FILES := rtl/extrinsic_store.sv
CORE_PREFIX :=
PICTURE_SUFFIX :=
LAYOUT_PERIOD := 8.0
GRADES := 125 115
GRADE ?= 125
else ifeq ($(DESIGN),extrinsic_store_4x1024)
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
BASE_BUILD := build/extrinsic_store_4x1024
TOP_RTL_FILES := rtl/extrinsic_store.sv rtl/extrinsic_store_4x1024.sv
CORE_PREFIX := u_store.
PICTURE_SUFFIX := _4x1024
LAYOUT_PERIOD := 8.695
GRADES := 115
GRADE ?= 115
else
$(error DESIGN is extrinsic_store or extrinsic_store_4x1024)
endif
DESIGNS := extrinsic_store extrinsic_store_4x1024
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

BASE_RTL_FILES := $(filter-out $(foreach design,$(DESIGNS),rtl/$(design).sv),$(sort $(wildcard rtl/*.sv))) $(TOP_RTL_FILES)
# set here and not from the environment, since make signoff calls make again for each design
RTL_FILES := $(BASE_RTL_FILES)
SDC_FILE ?= constraints/extrinsic_store_func.sdc
SHIFT_SDC_FILE ?= constraints/extrinsic_store_shift.sdc
CAPTURE_SDC_FILE ?= constraints/extrinsic_store_capture.sdc
# the modes and their constraints: func, shift, and capture (the capture cycle between two shifts)
MODES := func shift capture
mode_sdc = $(if $(filter func,$(1)),$(SDC_FILE),$(if $(filter shift,$(1)),$(SHIFT_SDC_FILE),$(if $(filter capture,$(1)),$(CAPTURE_SDC_FILE),$(error no constraints for mode $(1)))))
# the constraints source the sign-off helper that counts port delays from the mean clock arrival
SDC_INCLUDE_DIR ?= /opt/signoff

BUILD := $(BASE_BUILD)
BASE_FLOW_DIR := $(BASE_BUILD)/flow

# grades: the constraints take the clk_s period (CLK_S_PERIOD, ns) as their one variable. The flow closes each
# layout at LAYOUT_PERIOD; sign-off, the own checks and the grade's views take GRADE, 125 or 115 (the
# specification's 8.695 ns), each with its sign-off configuration
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error $(DESIGN) has the grades $(GRADES), not $(GRADE))
endif
ifeq ($(GRADE),125)
GRADE_PERIOD := 8.0
SIGNOFF_NAME := $(DESIGN)_125
else ifeq ($(GRADE),115)
GRADE_PERIOD := 8.695
SIGNOFF_NAME := $(DESIGN)
else
$(error GRADE is 125 or 115)
endif
export CLK_S_PERIOD := $(GRADE_PERIOD)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
# sign-off writes its runs under the project's build folder, whatever the design's build folder
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
SIGNATURES := $(FLOW_DIR)/signatures
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
# the stage scripts serve both designs; each design has its own settings and macro placement
FLOW_SCRIPTS := flow/extrinsic_store
DESIGN_SCRIPTS := flow/$(DESIGN)
FLOW_SETUP := $(DESIGN_SCRIPTS)/setup.tcl
MACRO_SCRIPT := $(DESIGN_SCRIPTS)/macros.tcl

# layout reads a copy of the SRAM views with a usable output capacitance limit
LAYOUT_LIBRARIES := $(FLOW_DIR)/liberty
LAYOUT_SLOW_LIBS := $(firstword $(SLOW_LIBS)) $(LAYOUT_LIBRARIES)/$(SRAM)_slow_1p08V_125C.lib
LAYOUT_FAST_LIBS := $(firstword $(FAST_LIBS)) $(LAYOUT_LIBRARIES)/$(SRAM)_fast_1p32V_m55C.lib

COMMON_SCRIPTS := flow/common.tcl $(sort $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SETUP))

NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN := $(FLOW_DIR)/1_floorplan.odb
GLOBAL := $(FLOW_DIR)/2_global.odb
PLACED := $(FLOW_DIR)/3_placed.odb

export DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS FLOW_SETUP MACRO_SCRIPT
export LAYOUT_SLOW_LIBS LAYOUT_FAST_LIBS
export RTL_FILES SDC_FILE SHIFT_SDC_FILE CAPTURE_SDC_FILE SDC_INCLUDE_DIR SYNTH_DIR FLOW_DIR REPORTS

include tools/tools.mk
include model/model.mk

.PHONY: all synth floorplan global place report check ci early equivalence picture clean FORCE
.PHONY: own-checks scan-sim reset-sim skew utilization crossing-report port-paths cell-kinds path-classes
.PHONY: power-breakdown spare-report reset-crossing-sim
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
global: $(GLOBAL)
place: $(PLACED)

# signatures
$(SIGNATURES)/synth.sig: FORCE
	@$(PYTHON) scripts/signature.py $@ $(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/floorplan.sig: $(NETLIST) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) FORCE
	@$(PYTHON) scripts/signature.py $@ $(NETLIST) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/floorplan.tcl $(MACRO_SCRIPT) $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/pdn.tcl $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/global.sig: $(FLOORPLAN) FORCE
	@$(PYTHON) scripts/signature.py $@ $(FLOORPLAN) $(SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/global.tcl $(FLOW_SCRIPTS)/scan.tcl THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/place.sig: $(GLOBAL) FORCE
	@$(PYTHON) scripts/signature.py $@ $(GLOBAL) $(SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/place.tcl THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(LAYOUT_LIBRARIES)/%.lib: $(PLATFORM_DIR)/lib/%.lib scripts/fix_sram_liberty.py
	@mkdir -p $(LAYOUT_LIBRARIES)
	$(PYTHON) scripts/fix_sram_liberty.py $< $@

# stages
$(NETLIST): $(SIGNATURES)/synth.sig
	@mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	$(PYTHON) scripts/cell_counts.py $(SYNTH_DIR)/counts.txt | tee $(SYNTH_DIR)/summary.txt

$(FLOORPLAN): $(SIGNATURES)/floorplan.sig
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_layout,$(FLOW_SCRIPTS)/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(GLOBAL): $(SIGNATURES)/global.sig
	$(call run_layout,$(FLOW_SCRIPTS)/global.tcl,$(LOGS)/2_global.log)

$(PLACED): $(SIGNATURES)/place.sig
	$(call run_layout,$(FLOW_SCRIPTS)/place.tcl,$(LOGS)/3_place.log)

# reports on the placed design
report: $(foreach mode,$(MODES),$(REPORTS)/3_placed_$(mode).txt) runs/placed$(PICTURE_SUFFIX).png

$(REPORTS)/3_placed_%.txt: $(PLACED) flow/report.tcl
	REPORT_STAGE=3_placed REPORT_MODE=$* $(call run_layout,flow/report.tcl,$(LOGS)/report_$*.log)
	@cat $@

picture: runs/placed$(PICTURE_SUFFIX).png

runs/placed$(PICTURE_SUFFIX).png: $(FLOW_DIR)/3_placed.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(FLOW_DIR)/placed_full.png openroad -no_init -no_splash -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(FLOW_DIR)/placed_full.png $@ 300000

$(FLOW_DIR)/3_placed.def: $(PLACED)

check: $(FLOW_DIR)/3_placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(FLOW_SETUP) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEFS)

# continuous integration: synthesis through global placement, held to the constraints and the floorplan
ci: $(GLOBAL)
	@status=0; \
	for mode in $(MODES); do \
	  CHECK_STAGE=2_global CHECK_MODE=$$mode $(LAYOUT_RUN) -log $(LOGS)/ci_$$mode.log flow/ci_checks.tcl > /dev/null 2>&1 || status=1; \
	  grep "^check:" $(LOGS)/ci_$$mode.log || status=1; \
	  $(PYTHON) scripts/check_log.py $(LOGS)/ci_$$mode.log || status=1; \
	done; \
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/2_global_legal.def --settings $(FLOW_SETUP) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEFS) || status=1; \
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=2_global || status=1; \
	exit $$status

# placed DEF for the early sign-off run
EARLY_STAGE ?= 3_placed
early: $(FLOW_DIR)/$(EARLY_STAGE).odb
	@echo "early sign-off input: $(FLOW_DIR)/$(EARLY_STAGE).def"

$(FLOW_DIR)/2_global.def: $(GLOBAL)

EQUIVALENCE_STAGE ?= 3_placed
equivalence: $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb
	$(call run_equivalence,$(FLOW_DIR)/$(EQUIVALENCE_STAGE).v,$(FLOW_DIR)/equivalence/$(EQUIVALENCE_STAGE))

# the synthesized netlist against an earlier commit's RTL (EQUIVALENCE_BASE), which git writes out; for the released
# block the base is release 1.6, whose RTL had no bank parameters
EQUIVALENCE_BASE ?= 3c13b1a
BASE_RTL_DIR := $(BUILD)/equivalence_base/source
.PHONY: equivalence-base equivalence-base-run
equivalence-base: $(NETLIST)
	rm -rf $(BASE_RTL_DIR) && mkdir -p $(BASE_RTL_DIR)/rtl
	for file in $(BASE_RTL_FILES); do git show $(EQUIVALENCE_BASE):$$file > $(BASE_RTL_DIR)/$$file || exit 1; done
	$(MAKE) --no-print-directory equivalence-base-run RTL_FILES="$(addprefix $(BASE_RTL_DIR)/,$(BASE_RTL_FILES))"

equivalence-base-run:
	$(call run_equivalence,$(NETLIST),$(BUILD)/equivalence_base/run)

# unbounded equivalence of the clock-gated modules with the ungated RTL of release 1.1; GATING_DROP=GATE:TERM
# checks a copy of the gate's module whose enable lacks that term instead, which must fail
GATING_BASE ?= b44e2fa
GATING_RTL ?= rtl
GATING_OUT ?= $(BASE_BUILD)/gating_equivalence
GATING_DROP ?=
.PHONY: gating-equivalence
gating-equivalence:
	$(PYTHON) scripts/gating_equivalence.py --base $(GATING_BASE) --rtl $(GATING_RTL) --out $(GATING_OUT) \
	  --prover '$(GATING_PROOF)' $(if $(GATING_DROP),--drop $(GATING_DROP))

# the final GDS against another build's (BASE_GDS), with the dates in the library and cell headers left out
CHECK_GDS ?= $(FLOW_DIR)/final.gds
.PHONY: compare-gds
compare-gds:
	@if [ -z "$(BASE_GDS)" ]; then echo "$@: FAIL, BASE_GDS names no GDS"; exit 1; fi
	@$(call require,$@,$(CHECK_GDS))
	@$(PYTHON) scripts/compare_gds.py --layer-names $(PLATFORM_DIR)/sg13g2.lyp \
	  $(BASE_GDS) $(CHECK_GDS)

# own checks, beside the sign-off command; they take the layout as it stands and build nothing
CHECKS_DIR := $(BUILD)/checks/grade_$(GRADE)
CHECK_THREADS ?= 4
CHECK_STAGE ?= final
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
# extracted parasitics, a file per corner with the corner's name in it: sign-off's once it has run, the flow's until
# then; an empty folder name estimates them from placement, which serves only while the layout is unrouted
SIGNOFF_PARASITICS := $(SIGNOFF_DIR)/parasitics
CHECK_SPEF_DIR ?= $(if $(wildcard $(SIGNOFF_PARASITICS)/*.spef),$(SIGNOFF_PARASITICS),$(FLOW_DIR)/views)
CLOCK_SKEW_LIMIT ?= 0.6
CORE_INSERTION_LIMIT ?= 2.7
DIVIDED_INSERTION_LIMIT ?= 3.0
STA_RUN := openroad -no_init -no_splash -threads 1 -exit
# the wrapper names both SRAMs, and the simulator resolves the macro of the depth that is not built too
SIMULATION_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/verilog/$(sram).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_CHECKS := scan-sim reset-sim skew utilization crossing-report spare-report

corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
corner_spef = $(if $(CHECK_SPEF_DIR),$(wildcard $(CHECK_SPEF_DIR)/*$(1)*.spef))
run_mode = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))
run_check = $(word 3,$(subst _, ,$(1)))
require = test -f $(2) || { echo "$(1): FAIL, $(2) is missing"; exit 1; }

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

scan-sim:
	@mkdir -p $(CHECKS_DIR)
	@$(call require,$@,$(CHECK_NETLIST))
	@masters=$$(echo 'source $(FLOW_SETUP); puts [join [dict values $$scan_flop_map] |]' | tclsh); \
	flops=$$(grep -E "^\s*($$masters)\s" $(CHECK_NETLIST) | grep -cv "^\s*[^ ]* spare_"); \
	sed 's/^  extrinsic_store dut /  $(DESIGN) dut /' flow/checks/scan_shift_tb.sv > $(CHECKS_DIR)/scan_shift_tb.sv; \
	$(call run_simulation,scan_shift_tb,$(SIMULATION_MODELS) $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift_tb.sv,+flops=$$flops,$(CHECKS_DIR)/scan_sim.log,$@)

reset-sim:
	@mkdir -p $(CHECKS_DIR)
	@sed 's/^  extrinsic_store dut /  $(DESIGN) dut /' flow/checks/reset_tb.sv > $(CHECKS_DIR)/reset_tb.sv
	@$(call run_simulation,reset_tb,$(SIMULATION_MODELS) $(RTL_FILES) $(CHECKS_DIR)/reset_tb.sv,+period_ns=$(GRADE_PERIOD),$(CHECKS_DIR)/reset_sim.log,$@)

# the bench's reset-crossing test with its assertions on the handshakes' reset copies, which reach into the core
reset-crossing-sim:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_simulation,extrinsic_store_tb,$(if $(filter extrinsic_store_4x1024,$(DESIGN)),+incdir+tb/four_banks) \
	  +incdir+tb +define+STORE_CORE=$(patsubst %.,%,dut.$(CORE_PREFIX)) $(SIMULATION_MODELS) $(RTL_FILES) \
	  tb/extrinsic_store_tb.sv,+test=reset_crossing +period_ns=$(GRADE_PERIOD) +verdict=$@,$(CHECKS_DIR)/reset_crossing_sim.log,$@)

utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(call require,$@,$(CHECK_DEF))
	@$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings $(FLOW_SETUP) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEFS) --fill-pin-clearance $(FILL_PIN_CLEARANCE) > $(CHECKS_DIR)/utilization.txt; \
	status=$$?; \
	if [ $$status -ne 0 ]; then grep "^FAIL" $(CHECKS_DIR)/utilization.txt; fi; \
	echo "$@: $$(tail -1 $(CHECKS_DIR)/utilization.txt)"; \
	exit $$status

# timing checks: one session for each mode and corner, since a generated clock's latency mixes corners in one
SKEW_RUNS := $(foreach mode,$(MODES),$(foreach corner,slow typ fast,$(CHECKS_DIR)/skew/$(mode)_$(corner).txt))
CROSSING_RUNS := $(foreach corner,slow fast,$(CHECKS_DIR)/crossings/func_$(corner).txt)
PORT_RUNS := $(foreach corner,slow fast,$(CHECKS_DIR)/ports/func_$(corner).txt)
# path classes: setup at slow and hold at fast, and hold at slow too, where the SRAM inputs' hold binds
PATH_RUNS := $(foreach mode,$(MODES),$(foreach run,slow fast slow_hold,$(CHECKS_DIR)/path_classes/$(mode)_$(run).txt))

skew:
	@$(call require,$@,$(CHECK_DEF))
	@rm -f $(SKEW_RUNS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(SKEW_RUNS) CHECK_SCRIPT=flow/checks/clock_skew.tcl; \
	$(PYTHON) scripts/check_figures.py --name $@ --table $(CHECKS_DIR)/skew.txt $(SKEW_RUNS) > $(CHECKS_DIR)/skew_summary.txt; \
	status=$$?; \
	grep "MISSED\|^error" $(CHECKS_DIR)/skew_summary.txt; \
	tail -1 $(CHECKS_DIR)/skew_summary.txt; \
	exit $$status

crossing-report:
	@$(call require,$@,$(CHECK_DEF))
	@rm -f $(CROSSING_RUNS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(CROSSING_RUNS) CHECK_SCRIPT=flow/checks/crossing_report.tcl; \
	$(PYTHON) scripts/check_figures.py --name $@ --matrix --table $(CHECKS_DIR)/crossing_report.rst $(CROSSING_RUNS) \
	  > $(CHECKS_DIR)/crossing_summary.txt; \
	status=$$?; \
	grep -v "^crossing-report: " $(CHECKS_DIR)/crossing_summary.txt; \
	tail -1 $(CHECKS_DIR)/crossing_summary.txt; \
	exit $$status

# port paths per interface, with the distance from each pin to its register
port-paths:
	@$(call require,$@,$(CHECK_DEF))
	@rm -f $(PORT_RUNS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(PORT_RUNS) CHECK_SCRIPT=flow/checks/port_paths.tcl; \
	$(PYTHON) scripts/check_figures.py --name $@ --matrix --report --table $(CHECKS_DIR)/port_paths.rst $(PORT_RUNS) \
	  > $(CHECKS_DIR)/port_paths_summary.txt; \
	status=$$?; \
	cat $(CHECKS_DIR)/port_paths.rst; \
	tail -1 $(CHECKS_DIR)/port_paths_summary.txt; \
	exit $$status

# the placed cells by kind, and the hold buffers by the class of the path that they delay
cell-kinds:
	@$(call require,$@,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(CHECK_DEF) GLOBAL_DEF=$(BASE_FLOW_DIR)/2_global.def CHECK_RESULT=$(CHECKS_DIR)/cell_kinds.txt $(STA_RUN) flow/checks/cell_kinds.tcl > $(CHECKS_DIR)/cell_kinds.log 2>&1 || \
	  { echo "$@: FAIL, the session failed:"; tail -3 $(CHECKS_DIR)/cell_kinds.log; exit 1; }
	@$(PYTHON) scripts/check_figures.py --name $@ --matrix --report --table $(CHECKS_DIR)/cell_kinds.rst $(CHECKS_DIR)/cell_kinds.txt

# workload power of the sign-off run by kind of cell, unit and clock domain, with each clock gate's enable duty
POWER_RUN ?= $(SIGNOFF_DIR)
power-breakdown:
	@$(call require,$@,$(POWER_RUN)/power/instances.tsv)
	@$(call require,$@,$(POWER_RUN)/activity/activity.tcl)
	@$(call require,$@,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	  --netlist $(CHECK_NETLIST) $(if $(CORE_PREFIX),--core-prefix $(CORE_PREFIX)) --global-def $(BASE_FLOW_DIR)/2_global.def \
	  --output $(CHECKS_DIR)/power_breakdown.txt --table $(CHECKS_DIR)/power_breakdown.rst

# every spare cell by place and kind, and how far each point of the rows lies from the nearest spare of every kind;
# SPARE_USED (a list of spares that an ECO took) and SPARE_BASE_DEF (the base layout) hold an ECO's spares
spare-report:
	@$(call require,$@,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(CHECK_DEF) FLOW_SETUP=$(FLOW_SETUP) SPARE_SCRIPT=$(FLOW_SCRIPTS)/spares.tcl \
	SPARE_USED=$(SPARE_USED) SPARE_BASE_DEF=$(SPARE_BASE_DEF) \
	CHECK_RESULT=$(CHECKS_DIR)/spare_report.txt SPARE_LIST=$(CHECKS_DIR)/spares.txt $(STA_RUN) flow/checks/spare_report.tcl \
	  > $(CHECKS_DIR)/spare_report.log 2>&1 || { echo "$@: FAIL, the session failed:"; tail -3 $(CHECKS_DIR)/spare_report.log; exit 1; }
	@cat $(CHECKS_DIR)/spare_report.txt
	@tail -1 $(CHECKS_DIR)/spare_report.txt | grep -q "^spare-report: PASS"

# worst path of each path class in every mode, setup at slow and hold at both corners, and the hold buffers by class
path-classes:
	@$(call require,$@,$(CHECK_DEF))
	@rm -f $(PATH_RUNS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(PATH_RUNS) CHECK_SCRIPT=flow/checks/path_classes.tcl; \
	$(PYTHON) scripts/check_figures.py --name $@ --matrix --report --table $(CHECKS_DIR)/path_classes.rst $(PATH_RUNS) \
	  > $(CHECKS_DIR)/path_classes_summary.txt; \
	status=$$?; \
	tail -1 $(CHECKS_DIR)/path_classes_summary.txt; \
	exit $$status

# the global routes' estimated parasitics at slow and fast with their DEF, so that the own checks can read a layout
# before detailed routing (make path-classes CHECK_DEF=DIR/global_route.def CHECK_SPEF_DIR=DIR)
ESTIMATE_DB ?= $(GLOBAL_ROUTED)
ESTIMATE_DIR ?= $(FLOW_DIR)/global_route_parasitics
.PHONY: global-route-parasitics
global-route-parasitics:
	@$(call require,$@,$(ESTIMATE_DB))
	@rm -rf $(ESTIMATE_DIR) && mkdir -p $(ESTIMATE_DIR)
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_DIR=$(ESTIMATE_DIR) $(call run_layout,flow/checks/global_route_parasitics.tcl,$(ESTIMATE_DIR)/estimate.log)
	@ls $(ESTIMATE_DIR)/*.spef

# routing demand against capacity on the gcell edges of each floorplan region, from a global-routed database
DEMAND_DB ?= $(GLOBAL_ROUTED)
DEMAND_DIR ?= $(FLOW_DIR)/demand
DEMAND_LOG ?= $(dir $(DEMAND_DB))logs/5_1_global_route.log
.PHONY: region-demand
region-demand:
	@$(call require,$@,$(DEMAND_DB))
	@mkdir -p $(DEMAND_DIR)
	@rm -f $(DEMAND_DIR)/geometry.txt $(DEMAND_DIR)/region_demand.rst
	@DEMAND_DB=$(DEMAND_DB) DEMAND_DUMP=$(DEMAND_DIR)/geometry.txt $(LAYOUT_RUN) -log $(DEMAND_DIR)/region_demand.log \
	  flow/checks/region_demand.tcl > /dev/null 2>&1 || { grep -i "error" $(DEMAND_DIR)/region_demand.log | tail -3; echo "$@: FAIL"; exit 1; }
	@$(PYTHON) scripts/region_demand.py $(DEMAND_DIR)/geometry.txt $(DEMAND_DIR)/region_demand.rst \
	  $(if $(wildcard $(DEMAND_LOG)),--router-log $(DEMAND_LOG)) || { echo "$@: FAIL"; exit 1; }

$(SKEW_RUNS) $(CROSSING_RUNS) $(PORT_RUNS) $(PATH_RUNS): %.txt: FORCE
	@mkdir -p $(@D)
	@CHECK_MODE=$(call run_mode,$(*F)) CHECK_CORNER=$(call run_corner,$(*F)) CHECK_KIND=$(call run_check,$(*F)) CHECK_LIBS="$(call corner_libs,$(call run_corner,$(*F)))" \
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_SPEF="$(call corner_spef,$(call run_corner,$(*F)))" \
	CHECK_RESULT=$@ CHECK_DETAILS=$(@:.txt=.details) SIGNOFF_REPORT=$(SIGNOFF_DIR)/report.json \
	FLOW_SETUP=$(FLOW_SETUP) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CORE_INSERTION_LIMIT=$(CORE_INSERTION_LIMIT) DIVIDED_INSERTION_LIMIT=$(DIVIDED_INSERTION_LIMIT) \
	$(STA_RUN) $(CHECK_SCRIPT) > $(@:.txt=.log) 2>&1 || { rm -f $@; echo "$(*F): the timing session failed:"; grep -i "error" $(@:.txt=.log) | tail -3; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# the test command: reference model, function sign-off, the flow through placement and its checks
.PHONY: test
test:
	bash scripts/ci.sh

# clock tree, routing and finishing
CLOCKED := $(FLOW_DIR)/4_cts.odb
GLOBAL_ROUTED := $(FLOW_DIR)/5_1_global_route.odb
ROUTED := $(FLOW_DIR)/5_route.odb
FINISHED := $(FLOW_DIR)/6_finish.odb
# finishing starts from the routed database; on the derivative, from that database after its clock repair
# (flow/extrinsic_store_4x1024/clock_repair.tcl, release 1.10)
ifeq ($(DESIGN),extrinsic_store_4x1024)
CLOCK_REPAIRED := $(FLOW_DIR)/5_3_clock_repair.odb
FINISH_FROM := $(CLOCK_REPAIRED)
else
FINISH_FROM := $(ROUTED)
endif
# metal fill keeps this far from the block's signal pins (um)
FILL_PIN_CLEARANCE := 5.0
FINAL := $(FLOW_DIR)/final.odb
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
# the views that both grades share (layout, abstract, netlists, parasitics), and those of the grade (constraints,
# Liberty, crossing report)
VIEWS := $(FLOW_DIR)/views
GRADE_VIEWS := $(VIEWS)/grade_$(GRADE)
CORNERS := slow typ fast

# extraction rules of the kit, for the flow's own estimate of routed timing
EXTRACTION_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
export EXTRACTION_RULES FILL_PIN_CLEARANCE

.PHONY: cts global_route route finish fill gds views signoff timing-signoff routed-picture

cts: $(CLOCKED)
global_route: $(GLOBAL_ROUTED)
route: $(ROUTED)
finish: $(FINISHED)
fill: $(FINAL)
gds: $(FINAL_GDS)
views: abstract-views timing-views

$(SIGNATURES)/cts.sig: $(PLACED) FORCE
	@$(PYTHON) scripts/signature.py $@ $(PLACED) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/clock.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/spares.tcl THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/global_route.sig: $(CLOCKED) FORCE
	@$(PYTHON) scripts/signature.py $@ $(CLOCKED) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/route.tcl THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/route.sig: $(GLOBAL_ROUTED) FORCE
	@$(PYTHON) scripts/signature.py $@ $(GLOBAL_ROUTED) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/route.tcl $(EXTRACTION_RULES) THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/finish.sig: $(FINISH_FROM) FORCE
	@$(PYTHON) scripts/signature.py $@ $(FINISH_FROM) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/finish.tcl THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(SIGNATURES)/fill.sig: $(FINISHED) FORCE
	@$(PYTHON) scripts/signature.py $@ $(FINISHED) $(COMMON_SCRIPTS) $(FLOW_SCRIPTS)/fill.tcl THREADS=$(THREADS) FILL_PIN_CLEARANCE=$(FILL_PIN_CLEARANCE)

$(CLOCKED): $(SIGNATURES)/cts.sig
	$(call run_layout,$(FLOW_SCRIPTS)/clock.tcl,$(LOGS)/4_cts.log)

$(GLOBAL_ROUTED): $(SIGNATURES)/global_route.sig
	ROUTE_STAGE=global $(call run_layout,$(FLOW_SCRIPTS)/route.tcl,$(LOGS)/5_1_global_route.log)

$(ROUTED): $(SIGNATURES)/route.sig
	ROUTE_STAGE=detailed $(call run_layout,$(FLOW_SCRIPTS)/route.tcl,$(LOGS)/5_2_route.log)

ifdef CLOCK_REPAIRED
$(SIGNATURES)/clock_repair.sig: $(ROUTED) FORCE
	@$(PYTHON) scripts/signature.py $@ $(ROUTED) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) \
	  $(FLOW_SCRIPTS)/scan.tcl $(DESIGN_SCRIPTS)/clock_repair.tcl $(EXTRACTION_RULES) THREADS=$(THREADS) CLK_S_PERIOD=$(LAYOUT_PERIOD)

$(CLOCK_REPAIRED): $(SIGNATURES)/clock_repair.sig
	$(call run_layout,$(DESIGN_SCRIPTS)/clock_repair.tcl,$(LOGS)/5_3_clock_repair.log)
endif

$(FINISHED): $(SIGNATURES)/finish.sig
	FINISH_FROM=$(basename $(notdir $(FINISH_FROM))) $(call run_layout,$(FLOW_SCRIPTS)/finish.tcl,$(LOGS)/6_finish.log)

# metal fill; the final DEF is written before any extraction, which drops the router's patches
$(FINAL): $(SIGNATURES)/fill.sig
	$(call run_layout,$(FLOW_SCRIPTS)/fill.tcl,$(LOGS)/6_fill.log)

$(FINAL_DEF): $(FINAL) ;

# the database streamed with the cells' and SRAM's layouts, then Activ filler in the free space, which the
# database has no layer for
MERGED_GDS := $(FLOW_DIR)/merged.gds

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py scripts/frontend_fill.py scripts/metal_density.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEFS) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) --output $(MERGED_GDS) $(GDS_FILES) > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/frontend_fill.py --gds $(MERGED_GDS) --output $@ --settings $(FLOW_SETUP) --rules $(DENSITY_RULES) \
	  --threads $(CHECK_THREADS) >> $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@rm -f $(MERGED_GDS)
	@tail -4 $(LOGS)/6_gds.log

# hand-off views
include flow/views.mk flow/timing_views.mk
include flow/integration.mk

# parasitics with the fill as grounded metal: sign-off's extraction and rules on the final layout, with each fill
# shape made a shape of VSS, and each corner's capacitance spread as sign-off applies it
FILL_PARASITICS := $(FLOW_DIR)/fill_parasitics
FILL_SPEF := $(FILL_PARASITICS)/grounded.spef
FILL_CORNERS := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
.PHONY: fill-parasitics fill-checks fill-power

fill-parasitics: $(FILL_SPEF)

$(FILL_SPEF): $(FINAL_DEF) flow/checks/fill_parasitics.tcl
	@mkdir -p $(@D)
	@rm -f $(FILL_PARASITICS)/*.spef
	FILL_AS_GROUND=1 CHECK_DEF=$(FINAL_DEF) FILL_SPEF=$@.raw openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	  flow/checks/fill_parasitics.tcl > $(FILL_PARASITICS)/extraction.log 2>&1 || { tail -5 $(FILL_PARASITICS)/extraction.log; exit 1; }
	@grep -q "^\*C_UNIT 1 PF" $@.raw || { echo "$@: no capacitance unit of 1 PF in the extraction"; exit 1; }
	@for entry in $(FILL_CORNERS); do \
	  sed "s/^\*C_UNIT 1 PF/*C_UNIT $${entry#*:} PF/" $@.raw > $(FILL_PARASITICS)/$${entry%%:*}.spef; \
	done
	@mv $@.raw $@

# the own timing checks on those parasitics, beside the same checks on sign-off's, and the switching power that
# the fill adds on sign-off's workload
fill-checks: $(FILL_SPEF)
	@status=0; \
	for target in path-classes skew crossing-report port-paths fill-power; do \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF_DIR=$(FILL_PARASITICS) CHECKS_DIR=$(CHECKS_DIR)/with_fill || status=1; \
	done; \
	exit $$status

fill-power:
	@$(call require,$@,$(SIGNOFF_DIR)/activity/activity.tcl)
	@$(call require,$@,$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef)
	@$(call require,$@,$(FILL_PARASITICS)/typ_1p20V_25C.spef)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/fill_power.py --base $(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef --filled $(FILL_PARASITICS)/typ_1p20V_25C.spef \
	  --activity $(SIGNOFF_DIR)/activity/activity.tcl --voltage 1.2 > $(CHECKS_DIR)/fill_power.txt || { cat $(CHECKS_DIR)/fill_power.txt; echo "$@: FAIL"; exit 1; }
	@echo "$@: $$(tail -1 $(CHECKS_DIR)/fill_power.txt) at grade $(GRADE)"

# routed picture
routed-picture: runs/routed$(PICTURE_SUFFIX).png

runs/routed$(PICTURE_SUFFIX).png: $(FINAL_DEF) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(FLOW_DIR)/routed_full.png openroad -no_init -no_splash -exit scripts/picture.tcl > $(LOGS)/routed_picture.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(FLOW_DIR)/routed_full.png $@ 300000

# timing, electrical and clock checks of sign-off on the routed layout, between layouts
TIMING_SIGNOFF_OUT ?= $(FLOW_DIR)/so_timing
timing-signoff: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(TIMING_SIGNOFF_OUT)

# every stage of each design from synthesis to GDS once, then at each grade the whole sign-off run (side by side,
# each in build/signoff/NAME with its log in build/signoff/NAME.log), the grade's views that take sign-off's
# parasitics, and the own checks and reports; the checks of each layout alone run once. The two designs go side
# by side, each with its log in build/signoff/DESIGN.log
LAYOUT_CHECKS := scan-sim utilization spare-report cell-kinds metal-density compare-abstract
GRADE_CHECKS := reset-sim reset-crossing-sim skew crossing-report handoff-timing compare-arcs port-paths path-classes power-breakdown
.PHONY: signoff signoff-design signoff-run grade-checks layout-checks

signoff:
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for design in $(DESIGNS); do \
	  $(MAKE) --no-print-directory DESIGN=$$design signoff-design > build/signoff/$$design.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for design in $(DESIGNS); do \
	  echo "$$design:"; grep -v "^ *note:" build/signoff/$$design.log | tail -60; \
	done; \
	exit $$status

signoff-design:
	$(MAKE) --no-print-directory gds abstract-views routed-picture
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-run > build/signoff/$(DESIGN)_grade_$$grade.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do \
	  echo "sign-off of $(DESIGN) at grade $$grade:"; grep -v "^ *note:" build/signoff/$(DESIGN)_grade_$$grade.log | tail -45; \
	done; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade grade-checks || status=1; done; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG)

layout-checks:
	@status=0; \
	for target in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

grade-checks:
	@echo "checks at grade $(GRADE) (clk_s $(GRADE_PERIOD) ns):"
	@status=0; \
	$(MAKE) --no-print-directory -k views || status=1; \
	for target in $(GRADE_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# the layout's stages, its CI checks and its shared views take the layout's period, whatever GRADE says
$(NETLIST) $(FLOORPLAN) $(GLOBAL) $(PLACED) $(CLOCKED) $(GLOBAL_ROUTED) $(ROUTED) $(CLOCK_REPAIRED) $(FINISHED) $(FINAL) $(LAYOUT_VIEWS): export CLK_S_PERIOD := $(LAYOUT_PERIOD)
$(foreach mode,$(MODES),$(REPORTS)/3_placed_$(mode).txt) ci: export CLK_S_PERIOD := $(LAYOUT_PERIOD)
