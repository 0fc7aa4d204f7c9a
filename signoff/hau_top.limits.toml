kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "cand*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "opret_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "opreq_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ahit_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "chit_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_candidates_per_1000_cycles"
min = 1950

# Outline at RTL freeze: the slice group in the west 70% of a 2:1 die (429.8 x 214.9 um)
[[goal]]
figure = "die_area_um2"
max = 92400

# Release 1.1, power recovery: the unit's power on the workload at the typical corner, the four
# slices included, 30% below the 188.6 mW of release 1.0.1
[[goal]]
figure = "power_mw"
max = 130.0

# Release 1.2, area recovery: the top's own standard cells, 6,107.98 um2 in release 1.1. Hold
# buffers down by about 3,600 (about 210 um2) and the feedback multiplexers of about 2,840 registers
# replaced by clock gates (about 230 um2 net), with about 160 um2 left for the new tree and repairs
[[goal]]
figure = "cell_area_um2"
max = 5850

# Throughput with the any-hits of the workload spread over eight shader records, one per bin, at
# about half a beat a cycle (the testbench's run eight_shaders)
[[goal]]
figure = "bench_eight_shader_candidates_per_1000_cycles"
min = 1950

# One slice retires one candidate a cycle: the burst into one slice, counted in candidates. The
# figure comes from two counter reads 1,500 cycles apart, whose timing the 1% below 1,000 allows for
[[goal]]
figure = "bench_slice_candidates_per_1000_cycles"
min = 990
