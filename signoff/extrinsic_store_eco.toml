include = ["signoff/extrinsic_store.limits.toml", "signoff/extrinsic_store.common.toml"]
name = "extrinsic_store_eco"
# release 1.3: the RTL and bench of release 1.2 with the patches of eco/ applied by make eco-source
design = "build/eco/source/design.json"

[files]
# the patched RTL synthesized afresh; the layout is release 1.2's routed database with spare cells rewired in metal
synth = "build/eco/synth/extrinsic_store.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
# every layer that the metal-only change leaves alone: the grid's top metals and their vias, and Metal4, Metal5 and
# their vias below them; the change lies on Metal1 to Metal3, Via1 and Via2
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only ECO on the routed database of release 1.2: two spare multiplexers take the clear into LAST_REFUSAL, and no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets whose pins the mapping changes, listed by the edit stage before routing: clr_n, the hold term, bit 1's
# output, the two spares' outputs and the two spare ties that lose the spares' S and A1
[[goal]]
figure = "nets_rerouted"
max = 7

# release 1.2's targets, kept by the ECO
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
