# Supply grid of the narrow outline against the base's, shape by shape west of the changed region

set base_path $::env(GRID_BASE_ODB)
set narrow_path $::env(GRID_NARROW_ODB)
set report_path $::env(GRID_REPORT)

set report_lines {}
proc say { line } {
  lappend ::report_lines $line
  puts $line
}
proc write_report {} {
  file mkdir [file dirname $::report_path]
  set channel [open $::report_path w]
  puts $channel [join $::report_lines "\n"]
  close $channel
}
proc fail { id message } {
  say "FAIL grid: $message"
  write_report
  utl::error FLW $id $message
}

proc um { value } {
  return [format %.3f [expr { $value / 1000.0 }]]
}

# Cut layer of a via, by its name
proc cut_layer { via } {
  if { ![dict exists $::cut_layers [$via getName]] } {
    set name ""
    foreach box [$via getBoxes] {
      if { [[$box getTechLayer] getType] eq "CUT" } {
        set name [[$box getTechLayer] getName]
      }
    }
    dict set ::cut_layers [$via getName] $name
  }
  return [dict get $::cut_layers [$via getName]]
}

# Rows, macros, core edge and supply shapes of one database. A shape is {net layer via xMin yMin xMax
# yMax}, with via empty for a wire, so equal shapes give equal lists.
proc read_grid { path } {
  if { ![file readable $path] } {
    fail 831 "cannot read $path"
  }
  if { [catch { read_db $path } message] } {
    fail 831 "cannot read $path ($message)"
  }
  set block [ord::get_db_block]
  if { [$block getDbUnitsPerMicron] != 1000 } {
    fail 832 "$path has [$block getDbUnitsPerMicron] database units per micron, not 1000"
  }
  set ::cut_layers [dict create]
  set grid [dict create core [[$block getCoreArea] xMax] rows {} macros {} shapes {} pins {} layers {}]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set grid layers [$layer getName] [$layer getNumber]
  }
  foreach row [$block getRows] {
    dict set grid rows [$row getName] [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
  }
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      dict set grid macros [$inst getName] [[$inst getBBox] xMin]
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          set shape [list $name [cut_layer $via] [$via getName]]
        } else {
          set shape [list $name [[$box getTechLayer] getName] ""]
        }
        dict lappend grid shapes [concat $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend grid pins [list $name [[$box getTechLayer] getName] "" \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  ord::clear
  if { [llength [dict get $grid shapes]] == 0 } {
    fail 833 "$path has no supply shapes"
  }
  return $grid
}

proc describe { shape } {
  lassign $shape net layer via x_min y_min x_max y_max
  set text "$net $layer"
  if { $via ne "" } {
    append text " $via"
  }
  return "$text ([um $x_min] [um $y_min]) to ([um $x_max] [um $y_max]) um"
}

set base [read_grid $base_path]
set narrow [read_grid $narrow_path]

# West edge of the changed region: the first row whose end moved, the first macro that moved, or the
# narrow core's edge, whichever lies furthest west
set boundary [dict get $narrow core]
set first_change "core edge"
dict for {name span} [dict get $base rows] {
  if { ![dict exists $narrow rows $name] } {
    set edge [lindex $span 0]
  } elseif { [dict get $narrow rows $name] ne $span } {
    set edge [expr { min([lindex [dict get $narrow rows $name] 1], [lindex $span 1]) }]
  } else {
    continue
  }
  if { $edge < $boundary } {
    set boundary $edge
    set first_change "end of row $name"
  }
}
dict for {name x_min} [dict get $base macros] {
  if { [dict exists $narrow macros $name] } {
    set moved [dict get $narrow macros $name]
    if { $moved == $x_min } {
      continue
    }
    set x_min [expr { min($x_min, $moved) }]
  }
  if { $x_min < $boundary } {
    set boundary $x_min
    set first_change "macro $name"
  }
}

say "Supply grid of $narrow_path"
say "against the base $base_path"
say "Changed region east of [um $boundary] um ($first_change)"
say ""

# Each base shape west of the boundary must be in the narrow grid as it is
proc west_shapes { grid key } {
  set found [dict create]
  foreach shape [dict get $grid $key] {
    if { [lindex $shape 5] < $::boundary } {
      dict set found $shape 1
    }
  }
  return $found
}
set base_west [west_shapes $base shapes]
set narrow_west [west_shapes $narrow shapes]

set counts [dict create]
proc count { layer net column } {
  dict update ::counts [list $layer $net] entry {
    dict incr entry $column
  }
}
foreach {shapes column} [list [dict get $base shapes] base [dict get $narrow shapes] narrow] {
  foreach shape $shapes {
    lassign $shape net layer
    if { [lindex $shape 5] < $boundary } {
      count $layer $net $column
    } else {
      count $layer $net east_$column
    }
  }
}
set missing {}
dict for {shape flag} $base_west {
  if { ![dict exists $narrow_west $shape] } {
    lappend missing $shape
    count [lindex $shape 1] [lindex $shape 0] missing
  }
}
dict for {shape flag} $narrow_west {
  if { ![dict exists $base_west $shape] } {
    count [lindex $shape 1] [lindex $shape 0] added
  }
}

# Table by layer from M1 up, vias between their metals
set layer_numbers [dict get $base layers]
set keys [lsort -command { apply {{a b} {
  set order [expr { [dict get $::layer_numbers [lindex $a 0]] - [dict get $::layer_numbers [lindex $b 0]] }]
  if { $order != 0 } { return $order }
  return [string compare [lindex $a 1] [lindex $b 1]]
}} } [dict keys $counts]]
set row_format "%-6s %-4s %8s %8s %8s %8s %10s %12s"
say [format $row_format Layer Net Base Narrow Missing Added "East base" "East narrow"]
set totals [dict create]
foreach key $keys {
  set entry [dict get $counts $key]
  set values {}
  foreach column {base narrow missing added east_base east_narrow} {
    set value [expr { [dict exists $entry $column] ? [dict get $entry $column] : 0 }]
    lappend values $value
    dict incr totals $column $value
  }
  say [format $row_format {*}$key {*}$values]
}
set values [lmap column {base narrow missing added east_base east_narrow} { dict get $totals $column }]
say [format $row_format Total "" {*}$values]
say ""

# A base shape across the boundary must keep its west end in the narrow grid: the same start,
# layer, net and width, whatever its new length
set narrow_starts [dict create]
foreach shape [dict get $narrow shapes] {
  lassign $shape net layer via x_min y_min
  dict set narrow_starts [list $net $layer $x_min $y_min [lindex $shape 6]] 1
}
set crossing 0
set cut_off {}
foreach shape [dict get $base shapes] {
  lassign $shape net layer via x_min y_min x_max y_max
  if { $x_min < $boundary && $x_max >= $boundary } {
    incr crossing
    if { ![dict exists $narrow_starts [list $net $layer $x_min $y_min $y_max]] } {
      lappend cut_off $shape
    }
  }
}
say "Base shapes across the boundary: $crossing, of which [expr { $crossing - [llength $cut_off] }] keep their west end"

# Supply pins west of the boundary
set pins_missing {}
set base_pins [west_shapes $base pins]
set narrow_pins [west_shapes $narrow pins]
dict for {pin flag} $base_pins {
  if { ![dict exists $narrow_pins $pin] } {
    lappend pins_missing $pin
  }
}
say "Supply pins west of the boundary: base [dict size $base_pins], narrow [dict size $narrow_pins],\
  missing [llength $pins_missing]; east of it: base\
  [expr { [llength [dict get $base pins]] - [dict size $base_pins] }], narrow\
  [expr { [llength [dict get $narrow pins]] - [dict size $narrow_pins] }]"
say ""

set lost [concat [lsort $missing] [lsort $cut_off] [lsort $pins_missing]]
if { [llength $lost] > 0 } {
  foreach shape [lrange [lsort $missing] 0 9] {
    say "missing: [describe $shape]"
  }
  foreach shape [lrange [lsort $cut_off] 0 9] {
    say "west end lost: [describe $shape]"
  }
  foreach shape [lrange [lsort $pins_missing] 0 9] {
    say "missing pin: [describe $shape]"
  }
  fail 834 "the narrow grid lacks base shapes: [llength $missing] west of [um $boundary] um, [llength $cut_off]\
    across it, [llength $pins_missing] pins; first [describe [lindex $lost 0]]"
}
say "PASS grid: all [dict size $base_west] base shapes west of [um $boundary] um, the west ends of $crossing\
  across it and [dict size $base_pins] pins are in the narrow grid"
write_report
