include = "signoff/hau_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hau_top/synth/synth.v"
def = "build/hau_top/final/final.def"
gds = "build/hau_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hau_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/fakeregfile_128x64.sv", "rtl/memory/hau_regfile_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory/fakeregfile_64x64.sv", "rtl/memory/hau_regfile_model.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/memory/fakeregfile_32x46.sv", "rtl/memory/hau_regfile_model.sv"]

[[macro]]
name = "hau_slice"
lef = "build/hau_slice/views/hau_slice.lef"
gds = "build/hau_slice/final/final.gds"
lib = { slow = "build/hau_slice/views/hau_slice_ss.lib", typical = "build/hau_slice/views/hau_slice_tt.lib", fast = "build/hau_slice/views/hau_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"
