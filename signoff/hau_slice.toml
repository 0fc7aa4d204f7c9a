include = "signoff/hau_slice.limits.toml"
design = "designs/hau_slice.json"

[files]
synth = "build/hau_slice/synth/synth.v"
def = "build/hau_slice/final/final.def"
gds = "build/hau_slice/final/final.gds"

# Port budgets of the partition: every port is registered next to its pin, so the top takes 70%
# of the cycle on each side and the slice keeps the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/hau_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hau_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/fakeregfile_128x64.sv", "rtl/memory/hau_regfile_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory/fakeregfile_64x64.sv", "rtl/memory/hau_regfile_model.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/memory/fakeregfile_32x46.sv", "rtl/memory/hau_regfile_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["bus0_data[0]", "bus0_data[1]", "bus1_data[0]", "bus1_data[1]"]
reason = "the slice-number bits of the ray on the shared candidate buses; each slice knows its own number, so it reads only ray[17:2]"
