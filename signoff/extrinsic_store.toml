include = ["signoff/extrinsic_store.limits.toml", "signoff/extrinsic_store.common.toml"]
design = "design.json"

[files]
synth = "build/synth/extrinsic_store.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# targets of release 1.2: power on the workload at typical, cell area with spare cells, and slack at slow (setup)
# and fast (hold)
[[goal]]
figure = "power_mw"
max = 25.5

[[goal]]
figure = "cell_area_um2"
max = 965000

[[goal]]
figure = "setup_slack_ns"
min = 0.50

[[goal]]
figure = "hold_slack_ns"
min = 0.100
