# The top's repairs on the global routes as the flow runs them, with the hold repair left out, so
# that hold can be read on the estimates the repair saw and on the wires of a detailed route of
# the same netlist. Stands in for POST_GLOBAL_ROUTE_TCL in a replay of the global route stage.

set block [ord::get_db_block]
set ::hold_before {}
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    lappend ::hold_before [$inst getName]
  }
}

# Setup repair alone, then hold as the hold pass would find it, before the incremental route.
# Alone, the setup repair guards the hold of the few ends that its own moves made fail, which the
# full repair leaves to its hold pass. Those buffers are taken out again so that the netlist is
# the one the hold pass started from.
rename repair_timing_helper repair_timing_both
proc repair_timing_helper { args } {
  repair_timing_both -setup {*}$args

  set guard {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] && [lsearch -exact $::hold_before [$inst getName]] < 0 } {
      lappend guard [$inst getName]
    }
  }
  puts "Hold buffers of the setup repair's guard, taken out: [llength $guard]"
  if { $guard ne {} } {
    remove_buffers [get_cells $guard]
  }

  estimate_parasitics -global_routing
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  source $::env(FLOW_SCRIPTS)/hold_slack_table.tcl
  write_hold_table $::env(HOLD_ENDPOINTS) $::env(HOLD_OUT) "global before hold repair, replay of 5_1_grt"
}

source $::env(FLOW_SCRIPTS)/hau_top/route_timing.tcl

rename repair_timing_helper {}
rename repair_timing_both repair_timing_helper
