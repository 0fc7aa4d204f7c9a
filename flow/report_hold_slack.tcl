# Hold at the fast corner of a list of endpoints, on global-route estimates, extracted wires or a
# parasitics file

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

switch $::env(HOLD_WIRES) {
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
  spef {
    read_spef $::env(HOLD_SPEF)
  }
  default {
    utl::error FLW 841 "HOLD_WIRES must be global, extracted or spef, not $::env(HOLD_WIRES)."
  }
}

source $::env(FLOW_SCRIPTS)/hold_slack_table.tcl
write_hold_table $::env(HOLD_ENDPOINTS) $::env(HOLD_OUT) \
  "$::env(HOLD_WIRES) [file tail $::env(HOLD_DB)]"

