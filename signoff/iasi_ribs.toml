include = ["signoff/iasi_ribs.limits.toml", "signoff/iasi_ribs.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/iasi_ribs.v"
def = "build/route/final/iasi_ribs.def"
gds = "build/route/final/iasi_ribs.gds"

