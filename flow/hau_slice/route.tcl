# Timing on the global routes at each corner; detailed routing starts only near closure

estimate_parasitics -global_routing
set floor $::env(ROUTE_SETUP_FLOOR)
set missed {}
foreach corner {slow fast} {
  set setup [get_property [find_timing_paths -path_delay max -corner $corner] slack]
  set hold [get_property [find_timing_paths -path_delay min -corner $corner] slack]
  puts [format "Global route, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner $setup $hold]
  if { $setup < $floor } {
    lappend missed "setup at $corner [format %.1f $setup] ps"
  }
  if { $hold < 0 } {
    lappend missed "hold at $corner [format %.1f $hold] ps"
  }
}
report_tns -digits 1

# The database is kept under the flow's name for a failed route, so it can be looked at
if { $missed ne {} } {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 761 "Detailed routing not started: [join $missed {, }] (floor $floor ps)."
}
