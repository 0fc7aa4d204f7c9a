kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline at RTL freeze: cells and macros at 52% utilization, 1.5:1 (147.3 x 98.3 um)
[[goal]]
figure = "die_area_um2"
max = 14500

# Release 1.1, power recovery: the slice's own power on the workload at the typical corner, a
# quarter below the 35.8 mW of release 1.0.1
[[goal]]
figure = "power_mw"
max = 26.0
