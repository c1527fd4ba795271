.PHONY: eco-source eco

# registers whose next state the ECO changes, given with the patches: release 1.3 changes LAST_REFUSAL
ECO_REGISTERS ?= u_control.last_refusal

# sources of the ECO: a copy of rtl/ and tb/ with the patches of eco/ applied, and design.json with its RTL and
# bench files taken from that copy
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	@$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  p = lambda f: "$(ECO_SOURCE)/" + f if f.startswith(("rtl/", "tb/")) else f; \
	  d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  json.dump(d, open("$(ECO_SOURCE).new/design.json", "w"), indent=2)'
	@rm -rf $(ECO_SOURCE)
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)

ifeq ($(ECO),1)
ifeq ($(strip $(ECO_PATCHES)),)
$(error ECO=1 needs the patches in eco/)
endif
ifeq ($(strip $(ECO_REGISTERS)),)
$(error ECO=1 needs ECO_REGISTERS, the registers whose next state the patches change)
endif
# the ECO stage on the finished database that make builds from rtl/ first: spare cells rewired by the edits of
# ECO_EDITS, their nets routed in a session of their own, and those nets spliced into the base DEF
BASE_FINAL := $(BASE_FLOW_DIR)/final.odb
BASE_FINAL_DEF := $(BASE_FLOW_DIR)/final.def
BASE_NETLIST := $(BASE_BUILD)/synth/$(DESIGN).v
ECO_EDITS ?= $(FLOW_SCRIPTS)/refusal_clear.tcl
ECO_EDITED := $(FLOW_DIR)/eco_edited.def
ECO_ROUTED := $(FLOW_DIR)/eco_routed.def
ECO_CONES := $(FLOW_DIR)/eco_cones.txt

eco: $(FINAL) $(ECO_CONES)

$(SIGNATURES)/synth.sig: eco-source

$(BASE_FINAL): FORCE
	@$(MAKE) --no-print-directory ECO=0 RTL_FILES="$(BASE_RTL_FILES)" finish

$(BASE_FINAL_DEF): $(BASE_FINAL) ;

# the changed registers' D cones, synthesized from both RTLs, for the record of the mapping
$(ECO_CONES): $(NETLIST) $(BASE_FINAL) scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $(NETLIST) --base $(BASE_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
	  $(addprefix --register ,$(ECO_REGISTERS)) --output $(FLOW_DIR)/eco_cones.tcl --summary $@

$(SIGNATURES)/eco_edit.sig: $(BASE_FINAL) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) FORCE
	@$(PYTHON) scripts/signature.py $@ $(BASE_FINAL) $(SDC_FILE) $(SHIFT_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) \
	  $(COMMON_SCRIPTS) $(FLOW_SCRIPTS)/eco.tcl $(ECO_EDITS) $(FLOW_SCRIPTS)/spares.tcl $(EXTRACTION_RULES) THREADS=$(THREADS)

$(SIGNATURES)/eco_route.sig: $(ECO_EDITED) FORCE
	@$(PYTHON) scripts/signature.py $@ $(ECO_EDITED) $(REPORTS)/eco_nets.txt $(COMMON_SCRIPTS) $(FLOW_SCRIPTS)/eco_route.tcl \
	  THREADS=$(THREADS)

$(SIGNATURES)/eco_finish.sig: $(ECO_ROUTED) $(BASE_FINAL_DEF) FORCE
	@$(PYTHON) scripts/signature.py $@ $(ECO_ROUTED) $(BASE_FINAL_DEF) $(REPORTS)/eco_nets.txt scripts/splice_def.py \
	  $(SDC_FILE) $(SHIFT_SDC_FILE) $(LAYOUT_SLOW_LIBS) $(LAYOUT_FAST_LIBS) $(COMMON_SCRIPTS) $(FLOW_SCRIPTS)/eco_finish.tcl \
	  $(EXTRACTION_RULES) THREADS=$(THREADS)

$(ECO_EDITED): $(SIGNATURES)/eco_edit.sig
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_BASE=$(BASE_FINAL) ECO_EDITS=$(ECO_EDITS) $(call run_layout,$(FLOW_SCRIPTS)/eco.tcl,$(LOGS)/6_1_eco_edit.log)
	@cat $(REPORTS)/eco_spares.txt

$(ECO_ROUTED): $(SIGNATURES)/eco_route.sig
	$(call run_layout,$(FLOW_SCRIPTS)/eco_route.tcl,$(LOGS)/6_2_eco_route.log)
	@grep "^eco:" $(LOGS)/6_2_eco_route.log

$(FINAL): $(SIGNATURES)/eco_finish.sig
	$(PYTHON) scripts/splice_def.py --base $(BASE_FINAL_DEF) --routed $(ECO_ROUTED) --nets $(REPORTS)/eco_nets.txt \
	  --output $(FINAL_DEF)
	$(call run_layout,$(FLOW_SCRIPTS)/eco_finish.tcl,$(LOGS)/6_3_eco_finish.log)
	@cat $(REPORTS)/eco_final.txt

# the routed nets of the ECO, highlighted on Metal1 to Metal3
.PHONY: eco-picture
eco-picture: runs/eco_refusal_clear.png

runs/eco_refusal_clear.png: $(FINAL_DEF) scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< ECO_NETS=$(REPORTS)/eco_nets.txt IMAGE_FILE=$(FLOW_DIR)/eco_full.png \
	  openroad -gui -no_init -no_splash scripts/eco_picture.tcl > $(LOGS)/eco_picture.log 2>&1
	$(PYTHON) scripts/shrink_image.py $(FLOW_DIR)/eco_full.png $@ 300000
endif

# the abstract against an earlier one in size, pins and obstructions: the base's with ECO=1, or one given as
# BASE_ABSTRACT; without either, its pin map against the committed doc/pin_map.rst
.PHONY: compare-abstract
BASE_ABSTRACT ?= $(if $(filter 1,$(ECO)),$(BASE_FLOW_DIR)/views/$(DESIGN).lef)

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
