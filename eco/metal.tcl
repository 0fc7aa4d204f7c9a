# Metal-only change on the narrow outline's final database: spare gates rewired as the change's
# script gives. No cell moves. A net that loses a pin loses the wire branch to it on M1 to M4 only,
# and the nets that gain a pin are routed on M2 to M4.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_BASE_RESULTS)/6_final.odb
read_sdc $::env(METAL_BASE_RESULTS)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Connection changes of the change's script, read first and made in two steps
set ::eco_plan {}

proc eco_gate { inst connections } {
  foreach {pin net} $connections {
    lappend ::eco_plan [list $inst/$pin $net]
  }
}

proc eco_move { net_name pins } {
  foreach pin $pins {
    lappend ::eco_plan [list $pin $net_name]
  }
}

proc eco_iterm { pin } {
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
  return $iterm
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

source $::env(METAL_CHANGE)

source [file join [file dirname [info script]] wire_cut.tcl]

# First step: every moved pin leaves its net, and that net's wire loses the branch that led to the
# pin, cut on the change's layers only. Its other wires stay as they are, upper layers included.
set ::eco_changes {}
set cut_boxes [dict create]
set cut_count 0
foreach change $::eco_plan {
  lassign $change pin net_name
  set iterm [eco_iterm $pin]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set old_name "-"
  if { $old ne "NULL" } {
    set old_name [$old getName]
    if { [$old getWire] ne "NULL" } {
      dict lappend cut_boxes $old_name [box_list [$iterm getBBox]]
    }
    set held [$inst isDoNotTouch]
    set old_held [$old isDoNotTouch]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    $inst setDoNotTouch $held
  }
  lappend ::eco_changes [list $pin $old_name $net_name]
}
set cut_layers [split $::env(METAL_CUT_LAYERS)]
dict for {name boxes} $cut_boxes {
  set net [$block findNet $name]
  set keep {}
  foreach iterm [$net getITerms] {
    lappend keep [box_list [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend keep [box_list [$bterm getBBox]]
  }
  lassign [prune_edges [wire_edges [$net getWire]] $keep $boxes $cut_layers] edges removed
  write_edges $net $edges
  incr cut_count $removed
}
puts "Wire pieces cut: $cut_count on [dict size $cut_boxes] nets"

# Second step: the pins join their new nets in one incremental session, and only the nets that
# gain a pin are routed, on the change's layers, from what is left of their wires
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set routed [dict create]
foreach change $::eco_plan {
  lassign $change pin net_name
  set iterm [eco_iterm $pin]
  set inst [$iterm getInst]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set routed $net_name $net
}
set_net_routing -layers $::env(METAL_LAYERS) [dict keys $routed]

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
puts "Nets routed again: [dict size $routed]"

# Timing of the change on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
