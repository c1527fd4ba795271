include = ["signoff/extrinsic_store_125.limits.toml", "signoff/extrinsic_store.common.toml"]
design = "design_125.json"
# the three levels run side by side: under that load a gate-level collisions run and a mutant's config run
# once missed their time limits
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the speed grade, clk_s at 125 MHz, on the layout that the flow closes at these constraints; its bench runs at 8.0 ns
[files]
synth = "build/synth/extrinsic_store.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the GDS is fill-complete, so DRC also runs the kit's density rules
[decks]
density = true

# the constraints take the clk_s period as their one variable
[[mode]]
name = "func"
sdc = ["constraints/extrinsic_store_func.sdc"]
vars = { CLK_S_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/extrinsic_store_shift.sdc"]
vars = { CLK_S_PERIOD = "8.0" }

# the capture cycle between two shifts: scan_clk alone through both root muxes, scan_en timed as an input
[[mode]]
name = "capture"
sdc = ["constraints/extrinsic_store_capture.sdc"]
