# Hold of one path at the fast corner, on global-route estimates or on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Wires as the flow saw them at the global route, or extracted from the routed database
if { $::env(HOLD_WIRES) eq "global" } {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set out [open $::env(HOLD_OUT) w]
set from [get_ports $::env(HOLD_FROM)]
set path [find_timing_paths -path_delay min -corner fast -from $from]
if { [llength $path] != 1 } {
  utl::error FLW 821 "No hold path from $::env(HOLD_FROM) at the fast corner."
}
set endpoint [get_full_name [get_property $path endpoint]]
set register [file dirname $endpoint]
set capture_clock [get_pins $register/CLK]
with_output_to_variable clock_text { report_arrival -scene fast -digits 3 $capture_clock }
puts $out [format "wires %s, database %s" $::env(HOLD_WIRES) [file tail $::env(HOLD_DB)]]
puts $out [format "path %s to %s" $::env(HOLD_FROM) $endpoint]
puts $out [format "slack %.1f ps, data arrival %.1f ps, required %.1f ps" [get_property $path slack] \
  [get_property $path arrival] [get_property $path required]]
puts $out "capture clock arrival at $register/CLK:"
puts $out $clock_text
with_output_to_variable path_text {
  report_checks -path_delay min -corner fast -from $from -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
puts $out $path_text
close $out
