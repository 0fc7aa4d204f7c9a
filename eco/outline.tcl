# Narrow outline of the top: the base's routed database less the east strip

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(NARROW_BASE_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The strip must be at least one tenth of the base width, and whole rows of the die grid
set grid [expr { round($::env(NARROW_DIE_GRID_UM) * $dbu) }]
set strip [expr { round($::env(NARROW_STRIP_UM) * $dbu) }]
if { $strip < $::env(EAST_KEEPOUT_FRACTION) * [$die dx] || $strip % $grid != 0 } {
  utl::error FLW 811 "A strip of $::env(NARROW_STRIP_UM) um is under a tenth of the die width or off the die grid."
}
set die_right [expr { [$die xMax] - $strip }]
set core_right [expr { $die_right - ([$die xMax] - [$core xMax]) }]

# The core keeps its margin to the new east edge. Rows end where the base's keep-out strip began. Every row end in the east region, and the bin
# register files against it, moves west by the same whole number of sites.
set row_end 0
foreach row [$block getRows] {
  set row_end [expr { max($row_end, [[$row getBBox] xMax]) }]
}
set shift [expr { (($row_end - $core_right + $site_width - 1) / $site_width) * $site_width }]
set east_rows [expr { [$die xMin] + round($::env(WEST_FRACTION) * [$die dx]) }]
puts [format "Strip %.3f um: die %.3f x %.3f um, core east edge %.3f um; row ends and bins move %.3f um west" \
  [expr { $strip / double($dbu) }] [expr { $die_right / double($dbu) }] [expr { [$die dy] / double($dbu) }] \
  [expr { $core_right / double($dbu) }] [expr { $shift / double($dbu) }]]

# Filler and decap cells go, and come back after routing
set fill_masters [lmap name $::env(FILL_CELLS) { $db findMaster $name }]
set fillers 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] in $fill_masters } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "Filler and decap cells removed: $fillers"

# Die and core
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $die_right [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_right [$core yMax]]

# Rows in the east region lose their last sites, and their end caps move to the new ends
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    dict lappend taps_by_row [[$inst getBBox] yMin] $inst
  }
}
set cut_rows 0
set caps_moved 0
set taps_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= $east_rows } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set sites [expr { [$row getSiteCount] - $shift / $site_width }]
  set spacing [$row getSpacing]
  set old_end [$box xMax]
  set new_end [expr { $old_end - $shift }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  incr cut_rows

  # Taps beyond the new end or under the new end cap
  set cap ""
  if { [dict exists $taps_by_row $y] } {
    foreach inst [dict get $taps_by_row $y] {
      set cell [$inst getBBox]
      if { [$cell xMax] <= $new_end - $tap_width || [$cell xMin] >= $old_end } {
        continue
      }
      if { [$cell xMax] == $old_end } {
        set cap [list [$inst getName] [$inst getOrient] [$inst getPlacementStatus]]
      }
      odb::dbInst_destroy $inst
      incr taps_removed
    }
  }
  if { $cap ne "" } {
    lassign $cap cap_name cap_orient cap_status
    set inst [odb::dbInst_create $block $tap_master $cap_name]
    $inst setOrient $cap_orient
    $inst setLocation [expr { $new_end - $tap_width }] $y
    $inst setPlacementStatus $cap_status
    incr caps_moved
  }
}
puts "Rows cut: $cut_rows; taps removed: $taps_removed, of which end caps placed again at the new row ends: $caps_moved"

# Bin register files west with the row ends, and their pin keep-outs and M5 pin obstructions with
# them. The keep-out of the strip goes.
foreach inst [$block getInsts] {
  if { [$inst isBlock] && [[$inst getMaster] getName] ne "hau_slice" } {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x - $shift }] $y
    $inst setPlacementStatus $status
    puts [format "%s moved to %.3f %.3f um" [$inst getName] [expr { ($x - $shift) / double($dbu) }] \
      [expr { $y / double($dbu) }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] >= $row_end } {
    odb::dbBlockage_destroy $blockage
  } elseif { [$box xMax] > $east_rows && [$box xMin] > $east_rows } {
    set soft [$blockage isSoft]
    set moved [odb::dbBlockage_create $block [expr { [$box xMin] - $shift }] [$box yMin] \
      [expr { [$box xMax] - $shift }] [$box yMax]]
    if { $soft } {
      $moved setSoft
    }
    odb::dbBlockage_destroy $blockage
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] > $east_rows } {
    odb::dbObstruction_create $block [$box getTechLayer] [expr { [$box xMin] - $shift }] [$box yMin] \
      [expr { [$box xMax] - $shift }] [$box yMax]
    odb::dbObstruction_destroy $obstruction
  }
}

# East pins west by the strip, with their layers and shapes. Supply pins are the M9 straps, which
# the grid stage draws again.
set east_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if { [[$bpin getBBox] xMax] != [$die xMax] } {
      continue
    }
    set shapes [lmap box $boxes { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      odb::dbBox_create $moved $layer [expr { $x_min - $strip }] $y_min [expr { $x_max - $strip }] $y_max
    }
    $moved setPlacementStatus $status
    incr east_pins
  }
}
puts "East pins moved: $east_pins"

write_db $::env(RESULTS_DIR)/eco_1_outline.odb
