.PHONY: metal-density pin-map

# density of Activ, GatPoly and the metals against the kit's density rules, from a GDS that is checked for and
# not made
DENSITY_GDS ?= $(FINAL_GDS)
DENSITY_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
DENSITY_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

metal-density:
	@$(call require,$@,$(DENSITY_GDS))
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/metal_density.rst
	@$(KLAYOUT_PYTHON) scripts/metal_density.py --gds $(DENSITY_GDS) --layers $(DENSITY_LAYERS) \
	  --rules $(DENSITY_RULES) --settings $(FLOW_SETUP) --threads $(CHECK_THREADS) \
	  --output $(CHECKS_DIR)/metal_density.rst
	@cat $(CHECKS_DIR)/metal_density.rst

# pin map of the integration notes, from the abstract in the views
pin-map:
	@$(call require,$@,$(VIEWS)/$(DESIGN).lef)
	@$(PYTHON) scripts/pin_map.py --lef $(VIEWS)/$(DESIGN).lef --output doc/pin_map$(PICTURE_SUFFIX).rst
