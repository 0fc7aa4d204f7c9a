# Modes, macros and exceptions of the top, shared by its outlines and the metal-only change

patience = 3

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access answers OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte-offset address bits, the upper half of the write data and its strobes are read by nothing"
