# Timing repair on the built tree, with the port delays taken from the mean clock arrival

# Each group's feed padded to its arrival, on the tree as built
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_padding.tcl]
set padding [pad_clock_groups placement]
if { [llength $padding] } {
  global_connect
  detailed_placement
  foreach inst $padding {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [lmap inst $padding { get_cells [$inst getName] }]
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)

# The scan enable is left free for the rest of the flow, so that hold repair also covers the
# shift paths. Its setup is relaxed to about the 3 ns that the shift mode gives it, or repair would
# buffer its whole tree for a functional cycle in which it never switches. The cycles count on the
# capturing clock, so the AXI registers get their own.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks clk_core]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk_axi]

# The enable's own hold is not repaired here, against the whole tree latency, where it took about
# 500 more hold buffers, its paths grew to 4 ns, and it still missed hold by 130 ps. Sign-off
# times it in the shift mode from the mean clock arrival, where its buffered tree alone holds it.
set_false_path -hold -from [get_ports scan_en]

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The shift mode times every input against the mean arrival of the whole clock, and the AXI
# registers lie about 100 ps behind it, past the divider's gate. Their inputs get that hold check
# here as well, or sign-off finds them 35 ps short in the shift mode alone.
set register_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay $register_inputs

# The top's sign-off times the inputs from the mean arrival of the top's own registers, and flat
# timing from the mean of all registers, which the slices set. Hold of the core clock's inputs is
# repaired from the earlier of the two at the fast corner.
source [file join [file dirname [info script]] clock_groups.tcl]
time_inputs_from_earlier_mean $::env(REPORTS_DIR)/4_cts_clock_groups_padded.txt placement

# Latency of the trunk's branches before repair
proc report_branches { } {
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      report_arrival -scene $corner -digits 1 [get_pins $slice/clk]
    }
  }
}
report_branches

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_branches
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Sink groups against their targets, and the skew with the slices' registers, before routing
set group_failures [report_clock_groups $::env(REPORTS_DIR)/4_cts_clock_groups.txt placement]
puts [read [set group_file [open $::env(REPORTS_DIR)/4_cts_clock_groups.txt]]]
close $group_file

# Register-file clock pins behind their gates: arrival and slew at both corners, before routing
source [file join [file dirname [info script]] .. clock_pins.tcl]
report_register_file_clocks $::env(REPORTS_DIR)/4_cts_clock_pins.txt
if { [llength $group_failures] } {
  utl::error FLW 875 "Clock groups off the plan: [join $group_failures {; }]"
}
