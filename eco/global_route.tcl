# Global routes of the nets that the narrow outline changed. Every other net keeps its wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_3_grid.odb
read_sdc $::env(NARROW_BASE_RESULTS)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr { round($::env(NARROW_STRIP_UM) * $dbu) }]
set east_left [expr { [$die xMin] + round($::env(WEST_FRACTION) * ([$die dx] + $strip)) }]

# Layers and capacity as at the base's global route, with the east region where the base had it
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set east_region [list [expr { $east_left / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment $east_region -layer $layer -adjustment 0.25
}

# The changed area: from the band that legalisation could use, west of the new row ends, to the
# die's edge. It holds the moved cells, the bins and their new straps, the new end caps and the
# east pins.
set first_end [$die xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $east_left } {
    set first_end [expr { min($first_end, [$box xMax]) }]
  }
}
set area_left [expr { $first_end - round(11.0 * $dbu) }]
puts [format "Nets in the changed area east of %.3f um are routed again" [expr { $area_left / double($dbu) }]]

global_route -start_incremental
set nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set touched 0
  foreach guide [$net getGuides] {
    if { [[$guide getBox] xMax] > $area_left } {
      set touched 1
      break
    }
  }
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getBBox] xMax] > $area_left } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    lappend nets $net
  }
}
set clock_nets 0
foreach net $nets {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_nets
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [llength $nets], of which clock nets: $clock_nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Timing on the kept wires and the new global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
