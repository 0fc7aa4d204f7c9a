# Hold, setup and design rules of the routed database on extracted wires

set routed_database 5_2_route.odb
if { [info exists ::env(ROUTE_REPAIR_INPUT)] } {
  set routed_database $::env(ROUTE_REPAIR_INPUT)
}
source $::env(FLOW_SCRIPTS)/load_routed.tcl

proc worst_slack { delay corner } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc report_routed_state { } {
  foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1
}

# Detailed routing moved the clock and data wires away from the global route's estimate, so hold
# is repaired again to the flow's margin on extracted wires
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
extract_parasitics -for_timing {*}$extraction
if { [env_var_exists_and_non_empty ROUTED_INPUTS_TCL] } {
  source $::env(ROUTED_INPUTS_TCL)
}
report_routed_state
repair_routed_timing -rounds 8 -more_rounds -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args $extraction
extract_parasitics -for_timing {*}$extraction
report_routed_state
puts "Cells added by the repair: [expr { [llength [$block getInsts]] - $cells_before }]"
write_db $::env(RESULTS_DIR)/5_2_repair.odb
