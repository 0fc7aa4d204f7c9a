# Hold of the core clock's inputs from the earlier of the two means on extracted wires: the top's
# own registers' mean, from which its sign-off times them, and all registers' mean, which the
# slices set and from which flat timing times them

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_groups.tcl]
report_clock_groups $::env(REPORTS_DIR)/5_2_clock_groups.txt extracted
lassign $::clock_group_means(fast) own_mean all_mean
set input_lead [expr { max(0.0, $own_mean - $all_mean) }]
set core_inputs [get_ports -filter "direction == input" {cand* opreq_* opret_* ahit_* chit_* axi_phase rst_n scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min [format %.1f [expr { -$input_lead }]] $core_inputs
puts [format "Core inputs' hold timed %.1f ps early: top's mean %.1f ps, all registers' %.1f ps at FF" \
  $input_lead $own_mean $all_mean]
