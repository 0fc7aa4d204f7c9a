# Clock groups of a saved top database (CLOCK_DB, CLOCK_SDC) into CLOCK_OUT, on the wires that
# CLOCK_WIRES names: placement estimates, the global route's estimates, or the extracted wires of
# CLOCK_SPEF. With CLOCK_BAD set, the intake's root driver is first swapped to a BUFx2, as the bad
# input on which the report must fail.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
switch $::env(CLOCK_WIRES) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CLOCK_SPEF)
    }
  }
  default {
    utl::error FLW 877 "CLOCK_WIRES is placement, global or extracted, not $::env(CLOCK_WIRES)."
  }
}
if { [env_var_exists_and_non_empty CLOCK_BAD] } {
  set root [[ord::get_db_block] findInst clk_intake_buffer]
  $root setDoNotTouch 0
  $root swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  puts "Bad input: clk_intake_buffer is BUFx2_ASAP7_75t_R"
}
source [file join [file dirname [info script]] clock_groups.tcl]
report_clock_groups $::env(CLOCK_OUT) $::env(CLOCK_WIRES)
if { ![string equal [exec tail -n 1 $::env(CLOCK_OUT)] PASS] } {
  utl::error FLW 878 "Clock groups off the plan: see $::env(CLOCK_OUT)."
}
