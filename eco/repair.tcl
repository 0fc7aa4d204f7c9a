# Timing of the routed narrow outline on extracted wires, and its repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/transition_margin.tcl

# The thinnest hold path of the base enters at opret_tag[4]
proc report_timing_state { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -from [get_ports {opret_tag[4]}] -format end -digits 1
}

# The base's repair aimed at 10 ps of hold, and so does this one
set extraction [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing {*}$extraction
report_timing_state
repair_routed_timing -rounds 8 -more_rounds -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args $extraction
extract_parasitics -for_timing {*}$extraction
report_timing_state
write_db $::env(RESULTS_DIR)/5_2_repair.odb
