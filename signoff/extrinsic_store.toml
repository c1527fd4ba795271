include = ["signoff/extrinsic_store.limits.toml", "signoff/extrinsic_store.common.toml"]
design = "design.json"
# the three levels run side by side: under that load a gate-level collisions run and a mutant's config run
# once missed their time limits
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the specification's grade, clk_s at 115 MHz, on the layout that the flow closes at the speed grade's 125 MHz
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
vars = { CLK_S_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/extrinsic_store_shift.sdc"]
vars = { CLK_S_PERIOD = "8.695" }

# the capture cycle between two shifts: scan_clk alone through both root muxes, scan_en timed as an input
[[mode]]
name = "capture"
sdc = ["constraints/extrinsic_store_capture.sdc"]

# goals of release 1.2 at 115 MHz: power on the workload at typical, and slack at slow (setup) and fast (hold)
[[goal]]
figure = "power_mw"
max = 25.5

[[goal]]
figure = "setup_slack_ns"
min = 0.50

[[goal]]
figure = "hold_slack_ns"
min = 0.100

# cell area with spare cells: the one layout serves both grades and so has one cell area, which takes the speed
# grade's bound (release 1.2's 965,000 um2 was that release's recovery target)
[[goal]]
figure = "cell_area_um2"
max = 985000
