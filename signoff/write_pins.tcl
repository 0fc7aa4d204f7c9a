#!/usr/bin/env tclsh
# Pin file of a routed level from its DEF: write_pins.tcl DEF PINS

if { $argc != 2 } {
  puts stderr "usage: write_pins.tcl DEF PINS"
  exit 2
}
lassign $argv def_file pins_file

proc fail { message } {
  puts stderr "FAIL $::def_file: $message"
  exit 1
}

if { [catch { open $def_file } channel] } {
  fail "cannot be read ($channel)"
}

# Units and die area, which come before the pins
set dbu ""
set die ""
set pin_count ""
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> dbu] } {
    continue
  }
  if { [regexp {^\s*DIEAREA\M(.*)$} $line -> text] } {
    while { [string first ";" $text] < 0 && [gets $channel line] >= 0 } {
      append text " " $line
    }
    if { ![regexp {^\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} $text -> x1 y1 x2 y2] } {
      fail "DIEAREA is not a rectangle: [string trim $text]"
    }
    set die [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
    continue
  }
  if { [regexp {^\s*PINS\M} $line] } {
    if { ![regexp {^\s*PINS\s+(\d+)\s*;\s*$} $line -> pin_count] } {
      fail "unparsed PINS count line: [string trim $line]"
    }
    break
  }
}
if { $pin_count eq "" } {
  fail "no PINS section"
}
if { $dbu eq "" || $dbu == 0 } {
  fail "no UNITS DISTANCE MICRONS before the PINS section"
}
if { $die eq "" } {
  fail "no DIEAREA before the PINS section"
}

# Pin statements, from "-" to ";", as tokens
set statements {}
set tokens {}
set closed 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*END\s+PINS\s*$} $line] } {
    set closed 1
    break
  }
  foreach token [regexp -all -inline {\S+} $line] {
    if { [llength $tokens] == 0 && $token ne "-" } {
      fail "unparsed text in the PINS section: [string trim $line]"
    }
    lappend tokens $token
    if { $token eq ";" } {
      lappend statements $tokens
      set tokens {}
    }
  }
}
close $channel
if { !$closed } {
  fail "the PINS section has no END PINS"
}
if { [llength $tokens] > 0 } {
  fail "unterminated pin entry: [join $tokens]"
}
if { [llength $statements] != $pin_count } {
  fail "the PINS count line says $pin_count, the section holds [llength $statements] pins"
}

# Shape relative to the placement point, turned by the orientation
proc place_rectangle { rectangle x y orient } {
  lassign $rectangle x1 y1 x2 y2
  set corners {}
  foreach {px py} [list $x1 $y1 $x2 $y2] {
    switch -- $orient {
      N  { set point [list $px $py] }
      W  { set point [list [expr { -$py }] $px] }
      S  { set point [list [expr { -$px }] [expr { -$py }]] }
      E  { set point [list $py [expr { -$px }]] }
      FN { set point [list [expr { -$px }] $py] }
      FW { set point [list $py $px] }
      FS { set point [list $px [expr { -$py }]] }
      FE { set point [list [expr { -$py }] [expr { -$px }]] }
    }
    lappend corners [expr { [lindex $point 0] + $x }] [expr { [lindex $point 1] + $y }]
  }
  lassign $corners ax ay bx by
  return [list [expr { min($ax, $bx) }] [expr { min($ay, $by) }] [expr { max($ax, $bx) }] [expr { max($ay, $by) }]]
}

proc read_point { tokens index name } {
  set point [lrange $tokens $index [expr { $index + 3 }]]
  if { [llength $point] != 4 || [lindex $point 0] ne "(" || [lindex $point 3] ne ")" ||
       ![string is entier -strict [lindex $point 1]] || ![string is entier -strict [lindex $point 2]] } {
    fail "pin $name: unparsed point: [join $point]"
  }
  return [lrange $point 1 2]
}

# Clauses of each pin: ports, shapes and placements
set pins [dict create]
set supplies [dict create]
foreach statement $statements {
  set name [lindex $statement 1]
  if { $name eq "" || $name in {+ ;} } {
    fail "pin entry without a name: [join $statement]"
  }
  if { [dict exists $pins $name] || [dict exists $supplies $name] } {
    fail "pin $name is listed twice"
  }
  if { [lindex $statement 2] ne "+" } {
    fail "pin $name: unparsed entry: [join $statement]"
  }
  set clauses {}
  foreach token [lrange $statement 2 end-1] {
    if { $token eq "+" } {
      lappend clauses {}
    } else {
      lset clauses end [linsert [lindex $clauses end] end $token]
    }
  }

  set use SIGNAL
  set shapes {}
  set port_shapes {}
  set port_placed 0
  foreach clause $clauses {
    set keyword [lindex $clause 0]
    switch -glob -- $keyword {
      NET - SPECIAL - DIRECTION - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - ANTENNA* {
      }
      USE {
        set use [lindex $clause 1]
      }
      PORT {
        if { [llength $port_shapes] > 0 } {
          fail "pin $name: a port has shapes but no placement"
        }
        set port_placed 0
      }
      LAYER {
        set layer [lindex $clause 1]
        set index 2
        if { [lindex $clause $index] eq "MASK" } {
          incr index 2
        }
        if { [lindex $clause $index] in {SPACING DESIGNRULEWIDTH} } {
          incr index 2
        }
        if { [llength $clause] != $index + 8 } {
          fail "pin $name: unparsed shape: + [join $clause]"
        }
        set first [read_point $clause $index $name]
        set second [read_point $clause [expr { $index + 4 }] $name]
        lappend port_shapes [list $layer [concat $first $second]]
      }
      PLACED - FIXED - COVER {
        if { [llength $clause] != 6 } {
          fail "pin $name: unparsed placement: + [join $clause]"
        }
        lassign [read_point $clause 1 $name] x y
        set orient [lindex $clause 5]
        if { $orient ni {N W S E FN FW FS FE} } {
          fail "pin $name: unknown orientation $orient"
        }
        if { [llength $port_shapes] == 0 } {
          fail "pin $name: a placement without a shape"
        }
        foreach shape $port_shapes {
          lassign $shape layer rectangle
          lappend shapes [list $layer [place_rectangle $rectangle $x $y $orient]]
        }
        set port_shapes {}
      }
      POLYGON - VIA {
        fail "pin $name: $keyword shapes are not supported"
      }
      default {
        fail "pin $name: unparsed clause: + [join $clause]"
      }
    }
  }
  if { [llength $port_shapes] > 0 } {
    fail "pin $name is not placed"
  }
  if { [llength $shapes] == 0 } {
    fail "pin $name has no shape"
  }
  if { $use in {POWER GROUND} } {
    dict set supplies $name $shapes
  } else {
    dict set pins $name $shapes
  }
}

# Edge of every shape, from the die edge it reaches
lassign $die die_x1 die_y1 die_x2 die_y2
set edge_order {north east south west}
set lines {}
dict for {name shapes} $pins {
  set pin_edges {}
  foreach shape $shapes {
    lassign [lindex $shape 1] x1 y1 x2 y2
    set edges {}
    if { $y2 >= $die_y2 } { lappend edges north }
    if { $x2 >= $die_x2 } { lappend edges east }
    if { $y1 <= $die_y1 } { lappend edges south }
    if { $x1 <= $die_x1 } { lappend edges west }
    if { [llength $edges] > 1 } {
      fail "pin $name: a [lindex $shape 0] shape touches the [join $edges { and }] edges"
    }
    if { [llength $edges] == 1 && $edges ni $pin_edges } {
      lappend pin_edges $edges
    }
  }
  if { [llength $pin_edges] == 0 } {
    fail "pin $name lies on no die edge"
  }
  if { [llength $pin_edges] > 1 } {
    fail "pin $name has shapes on the [join $pin_edges { and }] edges"
  }

  # A shape off the edge belongs to the edge of the rest of its pin
  set edge [lindex $pin_edges 0]
  foreach shape $shapes {
    lassign $shape layer rectangle
    lassign $rectangle x1 y1 x2 y2
    set position [expr { $edge in {north south} ? $x1 : $y1 }]
    lappend lines [list [lsearch $edge_order $edge] $position $name $edge $layer {*}$rectangle]
  }
}
if { [llength $lines] == 0 } {
  fail "no signal pin"
}

# Pin order along each edge
set lines [lsort -index 2 $lines]
set lines [lsort -integer -index 1 $lines]
set lines [lsort -integer -index 0 $lines]

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

set text "# Pins written by signoff/write_pins.tcl from $def_file\n"
append text "# pin NAME EDGE LAYER x1 y1 x2 y2 in um, supply NAME LAYER SHAPES\n"
append text "die [join [lmap value $die { um $value }]]\n"
foreach line $lines {
  lassign $line order position name edge layer x1 y1 x2 y2
  append text "pin $name $edge $layer [um $x1] [um $y1] [um $x2] [um $y2]\n"
}

# Supply pins by layer, since their straps follow the die and not an edge
foreach name [lsort [dict keys $supplies]] {
  set layers [dict create]
  foreach shape [dict get $supplies $name] {
    dict incr layers [lindex $shape 0]
  }
  foreach layer [lsort [dict keys $layers]] {
    append text "supply $name $layer [dict get $layers $layer]\n"
  }
}

set output [open $pins_file.new w]
puts -nonewline $output $text
close $output
file rename -force $pins_file.new $pins_file
puts "$pins_file: [llength [dict keys $pins]] signal pins, [dict size $supplies] supply pins"
