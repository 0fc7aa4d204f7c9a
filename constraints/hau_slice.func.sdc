# hau_slice, functional mode

# Clocks
create_clock -name clk_core -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held low because the chains never shift in this mode. Shift paths are timed in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]

# Every slice port is registered next to its pin, so the top takes 875 ps of the cycle on each
# side (its register, the channel wire and the repeaters) and the slice keeps 375 ps.
set_input_delay {*}$core -max 875 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 875 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
