.PHONY: abstract-views check-abstract constraint-views check-views-sdc crossing-views

LAYOUT_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v
CONSTRAINT_VIEWS := $(foreach mode,$(MODES),$(GRADE_VIEWS)/$(DESIGN)_$(mode).sdc)
CROSSING_VIEW := $(GRADE_VIEWS)/$(DESIGN)_crossings.rst
signoff_spef = $(wildcard $(SIGNOFF_PARASITICS)/*$(1)*.spef)

# the constraints and the crossing report take sign-off's parasitics, so they follow a sign-off run
views: constraint-views crossing-views

define require_signoff_parasitics
	@for corner in slow fast; do \
	  [ $$(ls $(SIGNOFF_PARASITICS)/*$${corner}*.spef 2> /dev/null | wc -l) -eq 1 ] || \
	    { echo "$(1): FAIL, sign-off's $$corner parasitics are missing from $(SIGNOFF_PARASITICS)"; exit 1; }; \
	done
endef

# abstract, netlists and GDS
abstract-views: $(LAYOUT_VIEWS) $(VIEWS)/$(DESIGN).gds
	@$(MAKE) --no-print-directory check-abstract

$(LAYOUT_VIEWS) &: $(FINAL) $(FINAL_DEF) $(FLOW_SCRIPTS)/abstract.tcl $(COMMON_SCRIPTS) scripts/rewrite_abstract.py
	@mkdir -p $(VIEWS)
	VIEW_STEP=layout $(call run_layout,$(FLOW_SCRIPTS)/abstract.tcl,$(LOGS)/7_views_abstract.log)
	$(PYTHON) scripts/rewrite_abstract.py --abstract $(VIEWS)/$(DESIGN).tool.lef --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEF) --lef $(MACRO_LEFS) --settings $(FLOW_SETUP) --output $(VIEWS)/$(DESIGN).lef
	@rm -f $(VIEWS)/$(DESIGN).tool.lef

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

check-abstract:
	@$(call require,$@,$(VIEWS)/$(DESIGN).lef)
	@$(PYTHON) scripts/check_abstract.py --lef $(VIEWS)/$(DESIGN).lef --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --settings $(FLOW_SETUP)

# constraints of each mode with the port delays resolved, then held to the project's own; the outside drivers are
# left out, since they name the slow library and the chip drives the ports with its own cells
constraint-views: $(CONSTRAINT_VIEWS)
	@$(MAKE) --no-print-directory check-views-sdc

# each clock's reference register and the arrivals of its registers, as sign-off times the project's constraints
# at slow and at fast, go into the constraints view
CONSTRAINT_REFERENCES = $(GRADE_VIEWS)/.references_$(1)_$(2).txt

$(CONSTRAINT_VIEWS): $(GRADE_VIEWS)/$(DESIGN)_%.sdc: $(FINAL) $(FLOW_SCRIPTS)/abstract.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) \
  scripts/worst_slack.tcl $(call signoff_spef,)
	$(call require_signoff_parasitics,$@)
	@$(call require,$@,$(VIEWS)/$(DESIGN).v)
	@mkdir -p $(GRADE_VIEWS) $(LOGS)
	@sessions=""; \
	for corner in slow fast; do \
	  libraries="$$([ $$corner = slow ] && echo $(LAYOUT_SLOW_LIBS) || echo $(LAYOUT_FAST_LIBS))"; \
	  WITHOUT_PORT_DRIVERS=1 SLACK_SDC=$(call mode_sdc,$*) SLACK_NETLIST=$(VIEWS)/$(DESIGN).v SLACK_LIBS="$$libraries" \
	  SLACK_SPEF=$$(ls $(SIGNOFF_PARASITICS)/*$${corner}*.spef) SLACK_REFERENCES=$(call CONSTRAINT_REFERENCES,$*,$$corner) \
	  $(STA_RUN) scripts/worst_slack.tcl > $(LOGS)/7_views_$(GRADE)_references_$*_$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	[ $$status -eq 0 ] || { tail -3 $(LOGS)/7_views_$(GRADE)_references_$*_*.log; exit 1; }
	WITHOUT_PORT_DRIVERS=1 VIEW_STEP=constraints VIEW_FOLDER=$(GRADE_VIEWS) VIEW_MODE=$* SIGNOFF_SLOW_SPEF=$(call signoff_spef,slow) SIGNOFF_FAST_SPEF=$(call signoff_spef,fast) \
	  VIEW_REFERENCES_SLOW=$(call CONSTRAINT_REFERENCES,$*,slow) VIEW_REFERENCES_FAST=$(call CONSTRAINT_REFERENCES,$*,fast) \
	  $(call run_layout,$(FLOW_SCRIPTS)/abstract.tcl,$(LOGS)/7_views_$(GRADE)_constraints_$*.log)
	@rm -f $(call CONSTRAINT_REFERENCES,$*,slow) $(call CONSTRAINT_REFERENCES,$*,fast)
	@grep "^constraints:" $(LOGS)/7_views_$(GRADE)_constraints_$*.log

# worst setup and hold at each corner from the hand-off constraints and from the project's own, each corner, mode
# and file in a session of its own with the hand-off netlist and sign-off's parasitics
check-views-sdc:
	@$(call require,$@,$(VIEWS)/$(DESIGN).v)
	$(call require_signoff_parasitics,$@)
	@if grep -n "^\s*source\b\|/opt/\|at_mean_arrival\|mean_clock_arrival\|set_driving_cell" $(CONSTRAINT_VIEWS); then \
	  echo "$@: FAIL, the hand-off constraints source a file or name a library"; exit 1; fi
	@status=0; \
	for corner in slow fast; do \
	  libraries="$$([ $$corner = slow ] && echo $(LAYOUT_SLOW_LIBS) || echo $(LAYOUT_FAST_LIBS))"; \
	  spef=$$(ls $(SIGNOFF_PARASITICS)/*$${corner}*.spef); \
	  for mode in $(MODES); do \
	    case $$mode in func) project=$(SDC_FILE) ;; shift) project=$(SHIFT_SDC_FILE) ;; capture) project=$(CAPTURE_SDC_FILE) ;; esac; \
	    for source in project handoff; do \
	      sdc=$$([ $$source = project ] && echo $$project || echo $(GRADE_VIEWS)/$(DESIGN)_$$mode.sdc); \
	      WITHOUT_PORT_DRIVERS=1 SLACK_SDC=$$sdc SLACK_NETLIST=$(VIEWS)/$(DESIGN).v SLACK_LIBS="$$libraries" SLACK_SPEF=$$spef \
	      $(STA_RUN) scripts/worst_slack.tcl > $(LOGS)/7_views_$(GRADE)_sdc_$${corner}_$${mode}_$$source.log 2>&1 & \
	    done; \
	  done; \
	  wait; \
	  for mode in $(MODES); do \
	    project=$$(sed -n 's/^slack: //p' $(LOGS)/7_views_$(GRADE)_sdc_$${corner}_$${mode}_project.log); \
	    handoff=$$(sed -n 's/^slack: //p' $(LOGS)/7_views_$(GRADE)_sdc_$${corner}_$${mode}_handoff.log); \
	    verdict=$$(echo "$$project $$handoff" | awk 'function gap(a, b) { return a > b ? a - b : b - a } \
	      NF == 4 { print (gap($$1, $$3) <= 0.0010001 && gap($$2, $$4) <= 0.0010001) ? "equal within 1 ps" : "DIFFERENT"; next } \
	      { print "MISSING" }'); \
	    echo "$@: $$mode at $$corner, worst setup and hold $${project:-none} from the project's constraints," \
	      "$${handoff:-none} from the hand-off's: $$verdict"; \
	    [ "$$verdict" = "equal within 1 ps" ] || status=1; \
	  done; \
	done; \
	exit $$status

# the crossing report of the own checks, from sign-off's parasitics and from nothing else; the check fails
# whenever they are gone, also with the report already in the views
CROSSING_WORK := $(GRADE_VIEWS)/.crossings

crossing-views: $(CROSSING_VIEW)
	$(call require_signoff_parasitics,$@)

$(CROSSING_VIEW): $(FINAL_DEF) $(SDC_FILE) flow/checks/crossing_report.tcl flow/checks/load_layout.tcl scripts/check_figures.py \
  $(call signoff_spef,)
	$(call require_signoff_parasitics,crossing-views)
	@rm -rf $(CROSSING_WORK)
	@mkdir -p $(LOGS)
	+@$(MAKE) --no-print-directory crossing-report CHECKS_DIR=$(CROSSING_WORK) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF_DIR=$(SIGNOFF_PARASITICS)
	@cat $(CROSSING_WORK)/crossing_summary.txt $(CROSSING_WORK)/crossings/*.log > $(LOGS)/7_views_$(GRADE)_crossings.log
	@title="Clock-domain crossings of $(DESIGN)"; \
	printf '%s\n%s\n\n%s\n\n' "$$title" "$$(echo "$$title" | tr -c '\n' '=')" \
	  "Worst setup and hold slack in ns of each crossing group, timed with the parasitics that sign-off extracted." > $@
	cat $(CROSSING_WORK)/crossing_report.rst >> $@
	@rm -rf $(CROSSING_WORK)

# the abstract against an earlier one, a LEF given as BASE_ABSTRACT or by default the committed digest of release
# 1.6's abstract: the released block's must equal it (size, pin shapes and obstructions), and the derivative's must
# have its pins' names, kinds, layers, sides and order along each side (ABSTRACT_MATCH=pin-order)
.PHONY: compare-abstract
BASE_ABSTRACT ?=
BASE_ABSTRACT_DIGEST ?= doc/abstract_release_1.6.txt
ABSTRACT_MATCH ?= $(if $(filter extrinsic_store,$(DESIGN)),exact,pin-order)

compare-abstract:
	@$(call require,$@,$(VIEWS)/$(DESIGN).lef)
	@case "$(ABSTRACT_MATCH)" in exact|pin-order) ;; \
	  *) echo "$@: FAIL, ABSTRACT_MATCH is $(ABSTRACT_MATCH), not exact or pin-order"; exit 1 ;; esac
	@$(PYTHON) scripts/compare_abstract.py --abstract $(VIEWS)/$(DESIGN).lef \
	  $(if $(BASE_ABSTRACT),--base $(BASE_ABSTRACT),--base-digest $(BASE_ABSTRACT_DIGEST)) \
	  $(if $(filter pin-order,$(ABSTRACT_MATCH)),--same-pin-order)
