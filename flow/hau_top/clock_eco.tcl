# Sink groups padded again on the routed database's extracted wires. The tree is padded on
# placement estimates to a few ps ahead of each target, and routing moves a group's mean by up to
# 15 ps either way from what the estimates foretold. A group still ahead of its target by more
# than half a buffer gets the buffers that it lacks, beside the ones that it has, and the nets that
# this changes are routed again.

set routed_database 5_2_route.odb
source $::env(FLOW_SCRIPTS)/load_routed.tcl
extract_parasitics -for_timing {*}$extraction
source [file join [file dirname [info script]] clock_padding.tcl]

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set added [pad_clock_groups extracted]

if { [llength $added] } {
  detailed_placement
  check_placement -verbose
  foreach inst $added {
    $inst setPlacementStatus FIRM
  }
  source $::env(FLOW_SCRIPTS)/reroute_changed.tcl
  reroute_changed $places $::env(REPORTS_DIR)/clock_eco
  extract_parasitics -for_timing {*}$extraction
}
report_clock_groups $::env(REPORTS_DIR)/5_2_clock_groups.txt extracted
write_db $::env(RESULTS_DIR)/5_2_clock.odb
