# hau_top, functional mode

# Clocks
create_clock -name clk_core -period 1250 [get_ports clk]

# The AXI clock is the output of the divider's clock gate, which passes every second rising edge
# of clk (edges 1 and 5 rise, edge 2 falls). It is defined on the gate output, so its latency is
# traced through the gate's clock arc and not through the phase register on the enable.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins *u_clock_divider*/GCLK]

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
set_load 5 [all_outputs]

# Design rules: data transition at most a fifth of the functional period, and fanout at most
# what a BUFx2 drives within that transition at SS
set_max_transition -data_path 250 [all_clocks]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Candidates, west edge
set candidate_inputs [get_ports -filter "direction == input" cand*]
set candidate_outputs [get_ports -filter "direction == output" cand*]
set_input_delay {*}$core -max 500 $candidate_inputs
set_input_delay {*}$core -min 0 $candidate_inputs
set_output_delay {*}$core -max 500 $candidate_outputs
set_output_delay {*}$core -min 0 $candidate_outputs

# Opacity request, north edge
set request_inputs [get_ports -filter "direction == input" opreq_*]
set request_outputs [get_ports -filter "direction == output" opreq_*]
set_input_delay {*}$core -max 625 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 625 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# Opacity return, north edge
set return_inputs [get_ports -filter "direction == input" opret_*]
set return_outputs [get_ports -filter "direction == output" opret_*]
set_input_delay {*}$core -max 625 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs
set_output_delay {*}$core -max 625 $return_outputs
set_output_delay {*}$core -min 0 $return_outputs

# Any-hit launch, east edge
set anyhit_inputs [get_ports -filter "direction == input" ahit_*]
set anyhit_outputs [get_ports -filter "direction == output" ahit_*]
set_input_delay {*}$core -max 550 $anyhit_inputs
set_input_delay {*}$core -min 0 $anyhit_inputs
set_output_delay {*}$core -max 550 $anyhit_outputs
set_output_delay {*}$core -min 0 $anyhit_outputs

# Closest-hit result, south edge
set result_inputs [get_ports -filter "direction == input" chit_*]
set result_outputs [get_ports -filter "direction == output" chit_*]
set_input_delay {*}$core -max 500 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AXI4-Lite registers, south edge, on the AXI clock
set register_inputs [get_ports -filter "direction == input" s_axi_*]
set register_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1125 $register_inputs
set_input_delay {*}$axi -min 0 $register_inputs
set_output_delay {*}$axi -max 1125 $register_outputs
set_output_delay {*}$axi -min 0 $register_outputs

# Phase, core reset and scan
set control_inputs [get_ports {axi_phase rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 625 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 625 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
