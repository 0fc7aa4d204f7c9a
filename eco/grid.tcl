# Supply grid of the narrow outline: the base's west of the changed region, the grid script's east of it

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_2_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr { round($::env(NARROW_STRIP_UM) * $dbu) }]
set east_rows [expr { [$die xMin] + round($::env(WEST_FRACTION) * ([$die dx] + $strip)) }]

# West edge of the changed region: the first new row end in the east region, or a bin's west edge
set boundary [[$block getCoreArea] xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $east_rows } {
    set boundary [expr { min($boundary, [$box xMax]) }]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isBlock] && [[$inst getMaster] getName] ne "hau_slice" } {
    set boundary [expr { min($boundary, [[$inst getBBox] xMin]) }]
  }
}
puts [format "Base grid kept west of %.3f um" [expr { $boundary / double($dbu) }]]

proc via_of { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return $via
}

# Base shapes west of the boundary, and the wires and vias across it.
# We keep the base's shapes rather than clear their places before legalisation: the grid script run
# again on the routed design leaves out stubs and vias far from every cell that legalisation moves.
set kept_shapes {}
set kept_pins [dict create]
set pin_status [dict create]
set across_wires [dict create]
set across_vias [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    set wire_type [$swire getWireType]
    foreach box [$swire getWires] {
      set shape_type [$box getWireShapeType]
      if { [$box isVia] } {
        set via [via_of $box]
        if { [$box xMax] < $boundary } {
          lappend kept_shapes [list $net $wire_type $shape_type $via {*}[$box getViaXY]]
        } elseif { [$box xMin] < $boundary } {
          dict lappend across_vias [list $net [[$via getBottomLayer] getName]] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif { [$box xMax] < $boundary } {
        lappend kept_shapes [list $net $wire_type $shape_type [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { [$box xMin] < $boundary } {
        dict set across_wires [list $net [[$box getTechLayer] getName] [$box yMin] [$box yMax]] \
          [list $wire_type $shape_type [$box xMin]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMax] < $boundary } {
          dict lappend kept_pins $bterm [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set pin_status $bterm [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
    }
  }
  odb::dbNet_destroySWires $net
}

source $::env(PDN_TCL)
pdngen

# The grid script's shapes give way to the base's west of the boundary. A base wire across it keeps
# its start and takes the end of the script's wire on the same track; a via across it is the script's.
set joined {}
set redrawn 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set keep [expr { [$box xMax] >= $boundary }]
        set key [list $net [[[via_of $box] getBottomLayer] getName]]
        if { !$keep && [dict exists $across_vias $key] } {
          foreach base_box [dict get $across_vias $key] {
            lassign $base_box x_min y_min x_max y_max
            if { [$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax] } {
              set keep 1
            }
          }
        }
      } else {
        set keep [expr { [$box xMax] >= $boundary }]
        set key [list $net [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
        if { [$box xMin] < $boundary && $keep && [dict exists $across_wires $key] } {
          lassign [dict get $across_wires $key] wire_type shape_type x_min
          lappend joined [list $net $wire_type $shape_type [$box getTechLayer] $x_min [$box yMin] [$box xMax] [$box yMax]]
          dict unset across_wires $key
          set keep 0
        }
      }
      if { $keep } {
        incr redrawn
      } else {
        odb::dbSBox_destroy $box
      }
    }
    if { [llength [$swire getWires]] == 0 } {
      odb::dbSWire_destroy $swire
    }
  }

  # Pins: the base's west of the boundary and the script's from there on, as one pin like the base's
  foreach bterm [$net getBTerms] {
    set boxes {}
    if { [dict exists $kept_pins $bterm] } {
      set boxes [dict get $kept_pins $bterm]
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMax] >= $boundary } {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if { ![dict exists $pin_status $bterm] } {
        dict set pin_status $bterm [$bpin getPlacementStatus]
      }
      odb::dbBPin_destroy $bpin
    }
    if { [llength $boxes] > 0 } {
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus [dict get $pin_status $bterm]
    }
  }
}

# Base shapes back, and the joined wires
set swires [dict create]
foreach shape [concat $kept_shapes $joined] {
  lassign $shape net wire_type shape_type
  set key [list $net $wire_type]
  if { ![dict exists $swires $key] } {
    dict set swires $key [odb::dbSWire_create $net $wire_type]
  }
  odb::dbSBox_create [dict get $swires $key] {*}[lrange $shape 3 end] $shape_type
}
puts "Base shapes kept: [llength $kept_shapes], wires joined at the boundary: [llength $joined], base wires\
  across it that the grid script no longer draws: [dict size $across_wires]; shapes of the grid script:\
  $redrawn"

source $::env(POST_PDN_TCL)

# The grid goes into the results only when the comparison with the base passes
set unchecked $::env(OBJECTS_DIR)/eco_3_grid_unchecked.odb
write_db $unchecked
set ::env(GRID_BASE_ODB) $::env(NARROW_BASE_ODB)
set ::env(GRID_NARROW_ODB) $unchecked
set ::env(GRID_REPORT) $::env(REPORTS_DIR)/grid_compare.txt
ord::clear
source [file join [file dirname [info script]] compare_grid.tcl]
file rename -force $unchecked $::env(RESULTS_DIR)/eco_3_grid.odb
