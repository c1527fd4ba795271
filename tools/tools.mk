# tool commands; every other file reaches the tools only through these variables

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

SYNTHESIS_SCRIPT := tools/synthesis.tcl

# synthesis of $(RTL_FILES) under $(SDC_FILE) into $(SYNTH_DIR)
define run_synthesis
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(SYNTH_DIR)/synthesis.log 2>&1 || (tail -30 $(SYNTH_DIR)/synthesis.log; exit 1)
	$(SYNTHESIS) counts --lib "$(SLOW_LIBS)" --top $(DESIGN) -o $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/$(DESIGN).v
endef

# layout script $(1) with log $(2)
LAYOUT_RUN = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

define run_layout
	$(LAYOUT_RUN) -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); exit 1)
endef

# equivalence of the netlist $(1) with the RTL, in folder $(2); scan_en is held at 0 and scan_out is left out of both sides
EQUIVALENCE_WALL_SECONDS ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)
equivalence_libraries = [$(subst $(space),$(comma)$(space),$(foreach library,$(SLOW_LIBS),'$(library)'))]

define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(SYNTHESIS) ref --top $(DESIGN) --lib "$(SLOW_LIBS)" --remove-port scan_out \
	  --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	$(PYTHON) scripts/remove_ports.py --port scan_out $(1) $(2)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/hints $(2)/inputs/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: $(equivalence_libraries)" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_s, HCLK, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/hints']" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)" > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# proof of one clock-gated module against its ungated RTL, from a reset held for one cycle; the module, its
# clock, resets and held inputs come from scripts/gating_equivalence.py
GATING_THREADS ?= 4
GATING_WALL_SECONDS ?= 900
GATING_PROOF = $(PYTHON) tools/gating_proof.py --synthesis $(SYNTHESIS) --equivalence $(EQUIVALENCE) \
  $(foreach library,$(SLOW_LIBS),--lib $(library)) --threads $(GATING_THREADS) --wall $(GATING_WALL_SECONDS)

# four-state simulation of the top module $(1) from the files $(2) with the plusargs $(3), logged in $(4); the kit's
# cell models run without their specify blocks. Only exit 0 with the bench's line "$(5): PASS" passes, and that
# summary line alone is shown unless the run fails.
SIMULATOR := poppy
SIMULATION_THREADS ?= 4

define run_simulation
	$(SIMULATOR) sim -nospecify --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --top $(1) $(2) $(3) > $(4) 2>&1; \
	status=$$?; \
	grep -q "^$(5): PASS" $(4) || status=1; \
	if [ $$status -ne 0 ]; then grep -v "warning\|^ *Time: .* Scope: \|^$(5): \|^FATAL: [^ ]*: $(5): " $(4) | tail -20; fi; \
	sed -n 's/^\(FATAL: [^ ]*: \)\?\($(5): \)/\2/p' $(4); \
	if [ $$status -ne 0 ] && ! grep -q "^\(FATAL: [^ ]*: \)\?$(5): " $(4); then echo "$(5): FAIL, the simulation ended without a verdict (log $(4))"; fi; \
	exit $$status
endef

