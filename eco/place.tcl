# Legal places for the cells that the narrow outline leaves off the rows, in the bins' keep-outs or
# under the new end caps. Cells within a band west of the new row ends may make room for them, and
# every other cell is locked.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_1_outline.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east_rows [expr { [$die xMin] + round($::env(WEST_FRACTION) * ([$die dx] + round($::env(NARROW_STRIP_UM) * $dbu))) }]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

# East end of the rows in the east region, by row height
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $east_rows } {
    dict set row_ends [$box yMin] [$box xMax]
  }
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend keep_outs [$blockage getBBox]
  }
}

proc overlaps { a b } {
  expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }
}

set band [expr { round(10.0 * $dbu) }]
set to_move {}
set free {}
set locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || $master eq $tap_master || [$inst getPlacementStatus] ni {PLACED LOCKED} } {
    continue
  }
  set box [$inst getBBox]
  set illegal 0
  if { [$box xMax] > $east_rows } {
    if { [dict exists $row_ends [$box yMin]] && [$box xMax] > [dict get $row_ends [$box yMin]] - $tap_width } {
      set illegal 1
    }
    foreach keep_out $keep_outs {
      if { [overlaps $box $keep_out] } {
        set illegal 1
      }
    }
  }
  if { $illegal } {
    lappend to_move [list $inst [$box xMin] [$box yMin]]
  } elseif { [$box xMax] > $east_rows && [dict exists $row_ends [$box yMin]]
             && [$box xMax] > [dict get $row_ends [$box yMin]] - $band } {
    lappend free [list $inst [$box xMin] [$box yMin]]
  } else {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
puts "Cells to legalise: [llength $to_move], free to make room: [llength $free]"

detailed_placement
check_placement -verbose

foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# Distance each cell moved
set total 0
set largest 0
set moved 0
foreach entry [concat $to_move $free] {
  lassign $entry inst x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr { abs($new_x - $x) + abs($new_y - $y) }]
  if { $distance > 0 } {
    incr moved
  }
  set total [expr { $total + $distance }]
  if { $distance > $largest } {
    set largest $distance
    set farthest [$inst getName]
  }
}
if { $moved > 0 } {
  puts [format "Moved %d cells, %.3f um on average, at most %.3f um (%s)" $moved \
    [expr { $total / double($moved) / $dbu }] [expr { $largest / double($dbu) }] $farthest]
}

write_db $::env(RESULTS_DIR)/eco_2_place.odb
