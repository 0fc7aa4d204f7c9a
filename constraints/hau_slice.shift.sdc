# hau_slice, scan shift mode

# Clocks
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is timed as data from the port budget below, up to the SE pins of the scan flops and
# clock gates.

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each output drives the top's wire to its first cell, up to about 150 um of it in the row channel
set_load 20 [all_outputs]

# Design rules: data transition at most a fifth of the functional period, and fanout at most
# what a BUFx2 drives within that transition at SS
set_max_transition -data_path 250 [all_clocks]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# The top takes 7000 ps of the shift cycle on each side, as in the functional split.
set_input_delay {*}$scan -max 7000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 7000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
