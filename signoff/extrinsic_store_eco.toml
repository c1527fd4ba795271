include = ["signoff/extrinsic_store.limits.toml", "signoff/extrinsic_store.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/extrinsic_store.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the gates of the old counter cones that nothing reads once the new cones drive the registers, as the ECO stage
# lists them in reports/eco_removed_cells.txt
except = ["_24652_", "_24653_", "_24654_", "_24655_", "_24656_", "_24657_", "_24658_", "_24659_", "_24660_", "_24661_", "_24662_", "_24663_", "_24664_", "_24665_", "_24666_", "_24667_", "_24672_", "_24673_", "_24674_", "_24675_", "_24676_", "_24677_", "_24678_", "_24679_", "_24680_", "_24681_", "_24682_", "_24683_", "_24684_", "_24685_", "_24686_", "rebuffer14791"]
reason = "release 1.1 changes only the answer counters, as an ECO on the routed database of release 1.0; the ECO sweeps the old cones' gates that nothing reads any more"

# Limits of the ECO, from the changed cones: the resynthesized cones hold 81 cells with 45 leaves, and the old
# cones in the routed database 67 cells. At most every new cone cell and one fanout buffer for each leaf are added,
# at most the whole old cone is removed, and the rerouted nets are at most those of the new cones, the leaves,
# the old cones and the buffers.
[[goal]]
figure = "cells_added"
max = 126

[[goal]]
figure = "cells_removed"
max = 67

[[goal]]
figure = "nets_rerouted"
max = 238
