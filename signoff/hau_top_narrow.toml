# Narrow outline: the base's routed top less the east strip, as an ECO
include = ["signoff/hau_top.limits.toml", "signoff/hau_top.common.toml"]
design = "design.json"

[files]
synth = "build/hau_top/synth/synth.v"
def = "build/hau_top_narrow/final/final.def"
gds = "build/hau_top_narrow/final/final.gds"

# The ECO keeps the base's logic and the order of its pins on each edge. The outline and the east
# pins move by design, and the cells at the new east edge move to legal places.
[frozen]
start = "build/hau_top/final/final.def"
keep = ["logic", "pin_order"]

# Die of the narrow outline, 386.64 x 214.92 um
[[goal]]
figure = "die_area_um2"
max = 83100

[[rebuilt]]
committed = "views/hau_top_narrow.pins"
built = "build/hau_top_narrow/final/hau_top_narrow.pins"
