# Timing of the routed narrow outline on extracted wires, and its repair

set routed_database 5_2_route.odb
source $::env(FLOW_SCRIPTS)/load_routed.tcl

# The thinnest hold path of the base enters at opret_tag[4]
proc report_timing_state { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -from [get_ports {opret_tag[4]}] -format end -digits 1
}

# The base's repair aims at the top's hold margin, and so does this one
extract_parasitics -for_timing {*}$extraction
if { [env_var_exists_and_non_empty ROUTED_INPUTS_TCL] } {
  source $::env(ROUTED_INPUTS_TCL)
}
report_timing_state
repair_routed_timing -rounds 8 -more_rounds -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args $extraction
extract_parasitics -for_timing {*}$extraction
report_timing_state
write_db $::env(RESULTS_DIR)/5_2_repair.odb
