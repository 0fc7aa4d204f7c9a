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
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name]
         && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "Nets routed again: [dict size $nets]"
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -for_timing {*}$extraction
}
report_clock_groups $::env(REPORTS_DIR)/5_2_clock_groups.txt extracted
write_db $::env(RESULTS_DIR)/5_2_clock.odb
