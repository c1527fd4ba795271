include = ["signoff/extrinsic_store_4x1024.limits.toml", "signoff/extrinsic_store.common.toml"]
design = "design_4x1024.json"
# the three levels run side by side: under that load a gate-level collisions run and a mutant's config run
# once missed their time limits
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the derivative with four banks of 1,024 words, at the specification's grade alone, on its own layout
[files]
synth = "build/extrinsic_store_4x1024/synth/extrinsic_store_4x1024.v"
def = "build/extrinsic_store_4x1024/flow/final.def"
gds = "build/extrinsic_store_4x1024/flow/final.gds"

# the GDS is fill-complete, so DRC also runs the kit's density rules
[decks]
density = true

# the constraints take the clk_s period as their one variable
[[mode]]
name = "func"
sdc = ["constraints/extrinsic_store_func.sdc"]
vars = { CLK_S_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/extrinsic_store_shift.sdc"]
vars = { CLK_S_PERIOD = "8.695" }

# the capture cycle between two shifts: scan_clk alone through both root muxes, scan_en timed as an input
[[mode]]
name = "capture"
sdc = ["constraints/extrinsic_store_capture.sdc"]

# the released block's goals at 115 MHz
[[goal]]
figure = "power_mw"
max = 25.5

[[goal]]
figure = "setup_slack_ns"
min = 0.50

[[goal]]
figure = "hold_slack_ns"
min = 0.100
