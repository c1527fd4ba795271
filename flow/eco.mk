.PHONY: eco-source eco

# registers whose next state the ECO changes (their fan-in cones are copied), given with the patches
ECO_REGISTERS ?=

# sources of the ECO: a copy of rtl/ and tb/ with the patches of eco/ applied
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	@rm -rf $(ECO_SOURCE)
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)

ifeq ($(ECO),1)
ifeq ($(strip $(ECO_PATCHES)),)
$(error ECO=1 needs the patches in eco/)
endif
ifeq ($(strip $(ECO_REGISTERS)),)
$(error ECO=1 needs ECO_REGISTERS, the registers whose next state the patches change)
endif
# the ECO stage on the finished database that make builds from rtl/ first
BASE_FINAL := $(BASE_FLOW_DIR)/final.odb
BASE_NETLIST := $(BASE_BUILD)/synth/$(DESIGN).v
ECO_CONES := $(FLOW_DIR)/eco_cones.tcl

eco: $(FINAL)

$(SIGNATURES)/synth.sig: eco-source

$(BASE_FINAL): FORCE
	@$(MAKE) --no-print-directory ECO=0 RTL_FILES="$(BASE_RTL_FILES)" finish

$(ECO_CONES): $(NETLIST) $(BASE_FINAL) scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $(NETLIST) --base $(BASE_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
	  $(addprefix --register ,$(ECO_REGISTERS)) --output $@ --summary $(FLOW_DIR)/eco_cones.txt

$(SIGNATURES)/eco.sig: $(ECO_CONES) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) FORCE
	@$(PYTHON) scripts/signature.py $@ $(BASE_FINAL) $(ECO_CONES) $(SDC_FILE) $(SHIFT_SDC_FILE) $(LAYOUT_SLOW_LIBS) \
	  $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/cone_edits.tcl $(FLOW_SCRIPTS)/spares.tcl $(EXTRACTION_RULES) THREADS=$(THREADS)

$(FINAL): $(SIGNATURES)/eco.sig
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_BASE=$(BASE_FINAL) ECO_CONES=$(ECO_CONES) ECO_EDITS=$(FLOW_SCRIPTS)/cone_edits.tcl \
	  $(call run_layout,$(FLOW_SCRIPTS)/eco.tcl,$(LOGS)/6_eco.log)
	@cat $(REPORTS)/eco_final.txt
endif

# the ECO's abstract against the base's, and the swept cells against the sign-off exceptions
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
