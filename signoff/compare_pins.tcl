#!/usr/bin/env tclsh
# Pins of the narrow outline against the base: compare_pins.tcl BASE NARROW STRIP_UM

set failures 0
proc failure { message } {
  puts "FAIL: $message"
  incr ::failures
}
proc finish {} {
  if { $::failures > 0 } {
    puts "$::failures failures"
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

if { $argc != 3 } {
  puts "usage: compare_pins.tcl BASE NARROW STRIP_UM"
  puts FAIL
  exit 2
}
lassign $argv base_file narrow_file strip_text
if { ![regexp {^\d+(\.\d+)?$} $strip_text] || round($strip_text * 1000) <= 0 } {
  failure "strip width '$strip_text' is not a positive number of um"
  finish
}
set strip [expr { round($strip_text * 1000) }]

# Figures in the files have three decimals and are kept in nm
proc nm { value } {
  if { ![regexp {^-?\d+\.\d{3}$} $value] } {
    error "'$value' is not a figure in um with three decimals"
  }
  return [scan [string map {. ""} $value] %d]
}
proc um { value } {
  return [format %.3f [expr { $value / 1000.0 }]]
}

# One pin file: die, signal pin shapes and supply layers
proc read_pins { file } {
  set die {}
  set pins [dict create]
  set edges [dict create]
  set supplies [dict create]
  if { ![file isfile $file] } {
    failure "$file does not exist"
    return {}
  }
  if { [catch { open $file } channel] } {
    failure "$file cannot be read ($channel)"
    return {}
  }
  set text [read $channel]
  close $channel
  if { [string trim $text] eq "" } {
    failure "$file is empty"
    return {}
  }
  set lines [split $text "\n"]
  set number 0
  foreach line $lines {
    incr number
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if { [catch {
      switch -- [lindex $fields 0] {
        die {
          if { [llength $fields] != 5 || [llength $die] > 0 } {
            error "a second or malformed die line"
          }
          set die [lmap value [lrange $fields 1 4] { nm $value }]
        }
        pin {
          if { [llength $fields] != 8 } {
            error "a pin line has eight fields"
          }
          lassign $fields keyword name edge layer
          if { $edge ni {north east south west} } {
            error "unknown edge $edge"
          }
          if { [dict exists $edges $name] && [dict get $edges $name] ne $edge } {
            error "pin $name has shapes on two edges"
          }
          set rectangle [lmap value [lrange $fields 4 7] { nm $value }]
          lassign $rectangle x1 y1 x2 y2
          if { $x2 < $x1 || $y2 < $y1 } {
            error "the rectangle of pin $name is reversed"
          }
          dict set edges $name $edge
          dict lappend pins $name [list $layer {*}$rectangle]
        }
        supply {
          if { [llength $fields] != 4 || ![string is integer -strict [lindex $fields 3]] } {
            error "a supply line has a name, a layer and a shape count"
          }
          dict lappend supplies [lindex $fields 1] [lindex $fields 2]
        }
        default {
          error "unknown record"
        }
      }
    } message] } {
      failure "$file line $number is not understood ($message): $line"
      return {}
    }
  }
  if { [llength $die] == 0 } {
    failure "$file has no die line"
    return {}
  }
  if { [dict size $pins] == 0 } {
    failure "$file holds no signal pin"
    return {}
  }
  return [dict create die $die pins $pins edges $edges supplies $supplies]
}

# A crash of the comparison is a failure too
if { [catch {

set base [read_pins $base_file]
set narrow [read_pins $narrow_file]
if { $base eq {} || $narrow eq {} } {
  finish
}

proc edge_pins { data edge } {
  return [lsort [dict keys [dict filter [dict get $data edges] value $edge]]]
}
foreach {label data file} [list base $base $base_file narrow $narrow $narrow_file] {
  set counts {}
  foreach edge {north east south west} {
    lappend counts "$edge [llength [edge_pins $data $edge]]"
  }
  puts "$label $file: die [join [lmap value [dict get $data die] { um $value }]], [join $counts {, }], supply [join [lsort [dict keys [dict get $data supplies]]]]"
}

# Die: same origin and height, narrower by the strip
lassign [dict get $base die] base_x1 base_y1 base_x2 base_y2
lassign [dict get $narrow die] narrow_x1 narrow_y1 narrow_x2 narrow_y2
if { $narrow_x1 != $base_x1 || $narrow_y1 != $base_y1 || $narrow_y2 != $base_y2 } {
  failure "die origin or height differs: base [um $base_x1] [um $base_y1] [um $base_x2] [um $base_y2], narrow [um $narrow_x1] [um $narrow_y1] [um $narrow_x2] [um $narrow_y2]"
}
set base_width [expr { $base_x2 - $base_x1 }]
set narrow_width [expr { $narrow_x2 - $narrow_x1 }]
if { $narrow_width != $base_width - $strip } {
  failure "narrow die is [um $narrow_width] um wide, the base [um $base_width] um less the strip [um $strip] um is [um [expr { $base_width - $strip }]] um"
}

# Same pins on the same edges
set base_edges [dict get $base edges]
set narrow_edges [dict get $narrow edges]
foreach name [lsort [dict keys $base_edges]] {
  if { ![dict exists $narrow_edges $name] } {
    failure "[dict get $base_edges $name] pin $name is missing in the narrow outline"
  } elseif { [dict get $narrow_edges $name] ne [dict get $base_edges $name] } {
    failure "pin $name moved from the [dict get $base_edges $name] edge to the [dict get $narrow_edges $name] edge"
  }
}
foreach name [lsort [dict keys $narrow_edges]] {
  if { ![dict exists $base_edges $name] } {
    failure "[dict get $narrow_edges $name] pin $name is not in the base"
  }
}
foreach name [lsort [dict keys [dict get $base supplies]]] {
  set base_layers [lsort [dict get $base supplies $name]]
  if { ![dict exists $narrow supplies $name] } {
    failure "supply pin $name is missing in the narrow outline"
  } elseif { [set narrow_layers [lsort [dict get $narrow supplies $name]]] ne $base_layers } {
    failure "supply pin $name is on $base_layers in the base and on $narrow_layers in the narrow outline"
  }
}
foreach name [lsort [dict keys [dict get $narrow supplies]]] {
  if { ![dict exists $base supplies $name] } {
    failure "supply pin $name is not in the base"
  }
}

proc shape_text { shape } {
  lassign $shape layer x1 y1 x2 y2
  return "$layer [um $x1] [um $y1] [um $x2] [um $y2]"
}
proc pin_shapes { data name } {
  return [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $data pins $name]]]]
}
proc kept { name } {
  return [expr { [dict exists $::narrow_edges $name] && [dict get $::narrow_edges $name] eq [dict get $::base_edges $name] }]
}

# North, south and west pins stay exactly where they are
foreach edge {north south west} {
  foreach name [edge_pins $base $edge] {
    if { ![kept $name] } {
      continue
    }
    set base_shapes [pin_shapes $base $name]
    set narrow_shapes [pin_shapes $narrow $name]
    if { $base_shapes ne $narrow_shapes } {
      failure "$edge pin $name differs: base [join [lmap shape $base_shapes { shape_text $shape }] {; }], narrow [join [lmap shape $narrow_shapes { shape_text $shape }] {; }]"
    }
  }
}

# East pins: one shift of exactly the strip, same layer, size and y
set shifts [dict create]
foreach name [edge_pins $base east] {
  if { ![kept $name] } {
    continue
  }
  set base_shapes [pin_shapes $base $name]
  set narrow_shapes [pin_shapes $narrow $name]
  if { [llength $base_shapes] != [llength $narrow_shapes] } {
    failure "east pin $name has [llength $base_shapes] shapes in the base and [llength $narrow_shapes] in the narrow outline"
    continue
  }
  foreach base_shape $base_shapes narrow_shape $narrow_shapes {
    lassign $base_shape base_layer bx1 by1 bx2 by2
    lassign $narrow_shape narrow_layer nx1 ny1 nx2 ny2
    if { $base_layer ne $narrow_layer } {
      failure "east pin $name is on $base_layer in the base and on $narrow_layer in the narrow outline"
    }
    if { $by2 - $by1 != $ny2 - $ny1 || $bx2 - $bx1 != $nx2 - $nx1 } {
      failure "east pin $name size differs: base [um [expr { $bx2 - $bx1 }]] x [um [expr { $by2 - $by1 }]] um, narrow [um [expr { $nx2 - $nx1 }]] x [um [expr { $ny2 - $ny1 }]] um"
    }
    set shift [expr { $nx1 - $bx1 }]
    dict lappend shifts $shift $name
    if { $shift != -$strip || $nx2 - $bx2 != -$strip || $ny1 != $by1 || $ny2 != $by2 } {
      failure "east pin $name moved by [um $shift] um in x and [um [expr { $ny1 - $by1 }]] um in y, not by -[um $strip] um and 0: base [shape_text $base_shape], narrow [shape_text $narrow_shape]"
    }
  }
}
if { [dict size $shifts] > 1 } {
  set groups {}
  dict for {shift names} $shifts {
    lappend groups "[um $shift] um for [llength $names] [expr { [llength $names] == 1 ? "shape" : "shapes" }] (first [lindex $names 0])"
  }
  failure "east pins moved by [dict size $shifts] different shifts in x: [join $groups {, }]"
}

# East order and the spacing of neighbours along the edge
proc east_order { data } {
  set positions {}
  foreach name [edge_pins $data east] {
    set position [tcl::mathfunc::min {*}[lmap shape [dict get $data pins $name] { lindex $shape 2 }]]
    lappend positions [list $name $position]
  }
  return [lsort -integer -index 1 [lsort -index 0 $positions]]
}
set base_order [lmap entry [east_order $base] { lindex $entry 0 }]
set narrow_order [lmap entry [east_order $narrow] { lindex $entry 0 }]
set base_common {}
foreach name $base_order {
  if { [kept $name] } {
    lappend base_common $name
  }
}
set narrow_common {}
foreach name $narrow_order {
  if { [dict exists $base_edges $name] && [dict get $base_edges $name] eq "east" } {
    lappend narrow_common $name
  }
}
set place 0
foreach base_name $base_common narrow_name $narrow_common {
  incr place
  if { $base_name ne $narrow_name } {
    failure "east order differs at pin $place from the south: base $base_name, narrow $narrow_name"
  }
}
set base_positions [dict create {*}[concat {*}[east_order $base]]]
set narrow_positions [dict create {*}[concat {*}[east_order $narrow]]]
foreach lower [lrange $base_common 0 end-1] upper [lrange $base_common 1 end] {
  set base_spacing [expr { [dict get $base_positions $upper] - [dict get $base_positions $lower] }]
  set narrow_spacing [expr { [dict get $narrow_positions $upper] - [dict get $narrow_positions $lower] }]
  if { $base_spacing != $narrow_spacing } {
    failure "east spacing from $lower to $upper differs: base [um $base_spacing] um, narrow [um $narrow_spacing] um"
  }
}

if { [dict size $shifts] == 1 } {
  puts "east pins moved by [um [lindex [dict keys $shifts] 0]] um in x"
}
puts "supply pins are compared by name and layer only, since their straps follow the die"
finish

} message] } {
  failure "the comparison stopped: $message"
  finish
}
