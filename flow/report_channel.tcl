# Use of the row channel between the slice rows after placement, and the congestion that a global
# route finds there and over the whole die

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [env_var_exists_and_non_empty CHANNEL_STAGE] ? $::env(CHANNEL_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(LAYOUT_OUT)
file mkdir $out
set report [open $out/channel.txt w]

# Channel between the lower and the upper slices
set lower_top 0
set upper_bottom ""
set left ""
set right 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "hau_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MY} } {
    set lower_top [expr { max($lower_top, [$box yMax]) }]
  } else {
    set upper_bottom [expr { $upper_bottom eq "" ? [$box yMin] : min($upper_bottom, [$box yMin]) }]
  }
  set left [expr { $left eq "" ? [$box xMin] : min($left, [$box xMin]) }]
  set right [expr { max($right, [$box xMax]) }]
}
if { $upper_bottom eq "" } {
  utl::error FLW 781 "No slices found in the upper row."
}
proc um2 { area } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { $area / double($dbu) / $dbu }]
}

# Free row area and the cells in it, by the module of the registers and by kind of cell
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom && [$box xMin] < $right } {
    set x_max [expr { min([$box xMax], $right) }]
    set row_area [expr { $row_area + ($x_max - [$box xMin]) * double([$box dy]) }]
  }
}
# Filler and decap cells of a routed database are left out, so the figures match a placed one
set fill_masters [lmap name $::env(FILL_CELLS) { [ord::get_db] findMaster $name }]
set cell_area 0
set kinds [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || $master in $fill_masters } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y < $lower_top || $y > $upper_bottom || $x < $left || $x > $right } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  set master_name [$master getName]
  if { [regexp {^SDF} $master_name] } {
    regexp {^([^.]+)\.} $name -> owner
    set kind "registers of [expr { [info exists owner] ? $owner : {the top} }]"
    unset -nocomplain owner
  } elseif { [regexp {^TAP} $master_name] } {
    set kind "taps and end caps"
  } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
    set kind "buffers and inverters"
  } else {
    set kind "other logic"
  }
  dict incr kinds $kind
  dict set areas $kind [expr { ([dict exists $areas $kind] ? [dict get $areas $kind] : 0) + $area }]
}
puts $report [format "row channel: %.3f um high, %.1f um long, rows %.0f um2, cells %.0f um2, utilization %.1f%%" \
  [expr { ($upper_bottom - $lower_top) / double($dbu) }] [expr { ($right - $left) / double($dbu) }] \
  [um2 $row_area] [um2 $cell_area] [expr { 100.0 * $cell_area / max($row_area, 1) }]]
puts $report "\ncells count area_um2"
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "%-40s %6d %8.1f" $kind [dict get $kinds $kind] [um2 [dict get $areas $kind]]]
}

# Global route, accepting overflow so that its places can be counted. The signal wires of a routed
# database are dropped first, in this session only, because the router would keep them as blockages
# and leave their nets unrouted.
set dropped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  $net clearGuides
}
if { $dropped > 0 } {
  puts $report "\nsignal wires of $dropped nets dropped before the global route"
}
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
utl::redirectStringBegin
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
set route_log [utl::redirectStringEnd]
puts $report "\nglobal route"
foreach line [split $route_log "\n"] {
  if { [regexp {^(M\d|Total)\s} [string trim $line]] || [regexp {overflow|Overflow} $line] } {
    puts $report $line
  }
}

# Overflow by area: the east region (from WEST_FRACTION of the base's width, as in the global
# route's setting), the row channel, over the slices, the column channel with the group's north
# and south margins, and around the group
set strip 0
if { [env_var_exists_and_non_empty EAST_STRIP_UM] } {
  set strip [expr { round($::env(EAST_STRIP_UM) * $dbu) }]
}
set die [$block getDieArea]
set east_left [expr { [$die xMin] + $::env(WEST_FRACTION) * ([$die dx] + $strip) }]
set slice_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "hau_slice" } {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set areas {"east region" "row channel" "over the slices" "column, margins" "around the group"}
set edges [dict create]
set tracks [dict create]
foreach area $areas {
  foreach direction {Horizontal Vertical} {
    dict set edges $area $direction 0
    dict set tracks $area $direction 0
  }
}
set congestion [open $out/congestion.rpt r]
set direction ""
set excess 0
while { [gets $congestion line] >= 0 } {
  if { [regexp {violation type: (\w+) congestion} $line -> direction] } {
    continue
  }
  if { [regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] } {
    set excess [expr { $usage - $capacity }]
    continue
  }
  if { ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1] } {
    continue
  }
  if { $direction ni {Horizontal Vertical} } {
    utl::error FLW 782 "Congestion entry without a direction: $line"
  }
  set x [expr { ($x0 + $x1) / 2 * $dbu }]
  set y [expr { ($y0 + $y1) / 2 * $dbu }]
  set area "around the group"
  if { $x >= $east_left } {
    set area "east region"
  } elseif { $y > $lower_top && $y < $upper_bottom && $x >= $left && $x <= $right } {
    set area "row channel"
  } else {
    foreach box $slice_boxes {
      lassign $box bx0 by0 bx1 by1
      if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
        set area "over the slices"
      }
    }
    if { $area eq "around the group" && $x > $left && $x < $right } {
      set area "column, margins"
    }
  }
  dict set edges $area $direction [expr { [dict get $edges $area $direction] + 1 }]
  dict set tracks $area $direction [expr { [dict get $tracks $area $direction] + $excess }]
  set direction ""
}
close $congestion
puts $report "\noverflow by area: gcell edges (tracks), horizontal and vertical"
foreach area $areas {
  puts $report [format "%-16s %5d (%5d) %5d (%5d)" $area \
    [dict get $edges $area Horizontal] [dict get $tracks $area Horizontal] \
    [dict get $edges $area Vertical] [dict get $tracks $area Vertical]]
}

close $report
close [open $::env(LAYOUT_MARK) w]
