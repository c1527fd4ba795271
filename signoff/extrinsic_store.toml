include = ["signoff/extrinsic_store.limits.toml", "signoff/extrinsic_store.common.toml"]
design = "design.json"

[files]
synth = "build/synth/extrinsic_store.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
