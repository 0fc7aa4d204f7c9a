# Metal-only change on the narrow outline's final database: spare gates rewired as the change's
# script gives, and the nets whose pins changed routed again on M2 to M4, so that no cell moves and
# M5 and every layer above it stay as they are

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_BASE_RESULTS)/6_final.odb
read_sdc $::env(METAL_BASE_RESULTS)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Connection changes, each recorded with the nets that it touches
set ::eco_nets [dict create]
set ::eco_changes {}

proc eco_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::eco_nets $name $net
  return $net
}

proc eco_connect { pin net_name } {
  set block [ord::get_db_block]
  if { ![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name] } {
    utl::error FLW 921 "No instance and pin in $pin."
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 922 "No instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 923 "No pin $pin_name on $inst_name."
  }
  set net [eco_net $net_name]
  set old [$iterm getNet]
  set old_name "-"
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $old ne "NULL" } {
    set old_name [$old getName]
    dict set ::eco_nets $old_name $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::eco_changes [list $pin $old_name $net_name]
}

# A spare gate taken into use: its pins and their nets, the output last
proc eco_gate { inst connections } {
  foreach {pin net} $connections {
    eco_connect $inst/$pin $net
  }
}

# Loads moved from one net to another, each given as instance/pin
proc eco_move { net_name pins } {
  foreach pin $pins {
    eco_connect $pin $net_name
  }
}

# Routing layers as in the flow, then the change in one incremental session
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(METAL_CHANGE)

# Every changed net is routed again, on the change's layers alone. The router takes the other nets
# as they are, though it may move a neighbour to make way.
set routed {}
dict for {name net} $::eco_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 0 } {
    lappend routed $net
  }
}
set_net_routing -layers $::env(METAL_LAYERS) [lmap net $routed { $net getName }]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
set seed {}
if { [env_var_exists_and_non_empty OR_SEED] } {
  set seed [list -or_seed $::env(OR_SEED)]
}
detailed_route -output_drc $::env(REPORTS_DIR)/metal_drc.rpt -droute_end_iter 64 -verbose 1 {*}$seed

set report [open $::env(REPORTS_DIR)/metal_changes.txt w]
puts $report "pin\tnet before\tnet after"
foreach change $::eco_changes {
  puts $report [join $change "\t"]
}
close $report
puts "Pins connected again: [llength $::eco_changes]"
puts "Nets routed again: [llength $routed]"

# Timing of the change on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
