# Metal-only change: the narrow outline with the any-hit bins' idle timeout wired from spare gates
include = ["signoff/hau_top.limits.toml", "signoff/hau_top.common.toml"]
design = "build/hau_top_metal/design.json"

[files]
synth = "build/hau_top_metal/synth/synth.v"
def = "build/hau_top_metal/final/final.def"
gds = "build/hau_top_metal/final/final.gds"

# The change rewires spare gates on M4 and below. Every cell keeps its master and place, and the
# pins, the outline, the clock tree and the layers from V4 up stay as the narrow outline left them.
[frozen]
start = "build/hau_top_narrow/final/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Die of the narrow outline, 386.64 x 214.92 um
[[goal]]
figure = "die_area_um2"
max = 83100

[[rebuilt]]
committed = "views/hau_top_metal.pins"
built = "build/hau_top_metal/final/hau_top_metal.pins"
