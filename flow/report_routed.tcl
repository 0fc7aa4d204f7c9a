# Setup and hold of the routed slice at each corner on extracted wires, its clock tree and area

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(LAYOUT_OUT)
file mkdir $out

# The kit has one set of extraction rules, so both corners read the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/final.spef
}

set summary [open $out/timing.txt w]
foreach corner $::env(CORNERS) {
  set setup [get_property [find_timing_paths -path_delay max -corner $corner] slack]
  set hold [get_property [find_timing_paths -path_delay min -corner $corner] slack]
  set failing 0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $summary [format "%s corner: worst setup slack %.1f ps (%d endpoints below 0), worst hold slack %.1f ps" \
    $corner $setup $failing $hold]
}
puts $summary [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Clock arrival at the registers and at the register files, midway between early and late
proc clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if { $at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2 } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}
set registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if { ![get_property [$pin instance] is_macro] } {
    lappend registers $pin
  }
}
puts $summary "\nclock arrival in ps: registers min, mean, max; register files"
foreach corner $::env(CORNERS) {
  set times {}
  foreach pin $registers {
    set time [clock_arrival $pin $corner]
    if { $time ne "" } {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set line [format "%s: %d registers %.1f %.1f %.1f, skew %.1f;" $corner [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr { [lindex $times end] - [lindex $times 0] }]]
  foreach pin [get_pins *.u_macro/rclk] {
    append line [format " %s %.1f" [get_full_name [$pin instance]] [clock_arrival $pin $corner]]
  }
  puts $summary $line
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $out/hold_paths.rpt
report_clock_skew -digits 1 > $out/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area > $out/area.txt
report_cell_usage >> $out/area.txt
close [open $::env(LAYOUT_MARK) w]
