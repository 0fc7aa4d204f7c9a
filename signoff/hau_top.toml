include = ["signoff/hau_top.limits.toml", "signoff/hau_top.common.toml"]
design = "design.json"

[files]
synth = "build/hau_top/synth/synth.v"
def = "build/hau_top/final/final.def"
gds = "build/hau_top/final/final.gds"

[[rebuilt]]
committed = "views/hau_top.pins"
built = "build/hau_top/final/hau_top.pins"
