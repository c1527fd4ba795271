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

# the abstract against an earlier one in size, pins and obstructions: the base's with ECO=1, or one given as
# BASE_ABSTRACT; without either, its pin map against the committed doc/pin_map.rst
.PHONY: eco-checks compare-abstract eco-removed
BASE_ABSTRACT ?= $(if $(filter 1,$(ECO)),$(BASE_FLOW_DIR)/views/$(DESIGN).lef)
ECO_REMOVED ?= $(REPORTS)/eco_removed_cells.txt

eco-checks: compare-abstract eco-removed

compare-abstract:
	@$(call require,$@,$(VIEWS)/$(DESIGN).lef)
	@if [ -n "$(BASE_ABSTRACT)" ]; then \
	  $(call require,$@,$(BASE_ABSTRACT)); \
	  $(PYTHON) scripts/compare_abstract.py --base $(BASE_ABSTRACT) --abstract $(VIEWS)/$(DESIGN).lef; \
	else \
	  mkdir -p $(CHECKS_DIR); \
	  $(PYTHON) scripts/pin_map.py --lef $(VIEWS)/$(DESIGN).lef --output $(CHECKS_DIR)/pin_map.rst || exit 1; \
	  if diff -q doc/pin_map.rst $(CHECKS_DIR)/pin_map.rst > /dev/null; then \
	    echo "$@: PASS, the pin map of $(VIEWS)/$(DESIGN).lef equals doc/pin_map.rst"; \
	  else \
	    echo "$@: FAIL, the pin map differs from doc/pin_map.rst:"; diff doc/pin_map.rst $(CHECKS_DIR)/pin_map.rst | head -20; exit 1; \
	  fi; \
	fi

eco-removed:
	@$(call require,$@,$(ECO_REMOVED))
	@$(PYTHON) scripts/check_eco_removed.py --removed $(ECO_REMOVED) --config $(SIGNOFF_CONFIG)
