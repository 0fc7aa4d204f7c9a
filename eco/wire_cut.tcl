# Wire of a net as a list of edges (segments, vias and patches), written back after edits, and the
# branches that led only to pins that the net lost, cut on the layers given

# The decoder's codes: 0 a path, 1 and 2 a path from a junction or a short, 4 and 5 a point (with
# an extension), 7 a via of the technology, 8 a patch, 9 to 11 pins and rules, 12 the end
proc wire_edges { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set layer ""
  set last {}
  while { 1 } {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        set last {}
        if { $op != 0 } {
          utl::error FLW 931 "A wire of [[$wire getNet] getName] has a path from a junction, which the cut does not read."
        }
      }
      4 - 5 {
        set point [$decoder getPoint]
        set ext {}
        if { $op == 5 } {
          set ext [lindex [$decoder getPoint_ext] 2]
        }
        if { [llength $last] } {
          lappend edges [list seg [$layer getName] [lindex $last 0] [lindex $last 1] [lindex $point 0] [lindex $point 1] [lindex $last 2] $ext]
        }
        set last [list [lindex $point 0] [lindex $point 1] $ext]
      }
      7 {
        set via [$decoder getTechVia]
        lappend edges [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [lindex $last 0] [lindex $last 1] [$via getName]]
        if { [[$via getBottomLayer] getName] eq [$layer getName] } {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set last [list [lindex $last 0] [lindex $last 1] {}]
      }
      8 {
        lappend edges [list rect [$layer getName] [lindex $last 0] [lindex $last 1] [$decoder getRect]]
      }
      9 - 10 - 11 {}
      12 { break }
      default { utl::error FLW 932 "A wire of [[$wire getNet] getName] has code $op, which the cut does not read." }
    }
  }
  return $edges
}

proc write_edges { net edges } {
  set tech [[ord::get_db] getTech]
  set old [$net getWire]
  if { $old ne "NULL" } {
    odb::dbWire_destroy $old
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach edge $edges {
    switch [lindex $edge 0] {
      seg {
        lassign $edge kind layer x0 y0 x1 y1 ext0 ext1
        $encoder newPath [$tech findLayer $layer] ROUTED
        if { $ext0 ne "" } { $encoder addPoint $x0 $y0 $ext0 } else { $encoder addPoint $x0 $y0 }
        if { $ext1 ne "" } { $encoder addPoint $x1 $y1 $ext1 } else { $encoder addPoint $x1 $y1 }
      }
      via {
        lassign $edge kind bottom top x y name
        $encoder newPath [$tech findLayer $bottom] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $name]
      }
      rect {
        lassign $edge kind layer x y box
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect {*}$box
      }
    }
  }
  $encoder end
}

# Edges of a wire less the branches that led only to the given pin boxes, cut on the layers given
proc prune_edges { edges keep_boxes cut_boxes cuttable } {
  # Split segments at points of other edges that lie inside them
  set points {}
  foreach edge $edges {
    switch [lindex $edge 0] {
      seg { lappend points [list [lindex $edge 1] [lindex $edge 2] [lindex $edge 3]] [list [lindex $edge 1] [lindex $edge 4] [lindex $edge 5]] }
      via { lappend points [list [lindex $edge 1] [lindex $edge 3] [lindex $edge 4]] [list [lindex $edge 2] [lindex $edge 3] [lindex $edge 4]] }
    }
  }
  set split {}
  foreach edge $edges {
    if { [lindex $edge 0] ne "seg" || [lindex $edge 1] ni $cuttable } {
      lappend split $edge
      continue
    }
    lassign $edge kind layer x0 y0 x1 y1 ext0 ext1
    set inner {}
    foreach point $points {
      lassign $point player px py
      if { $player ne $layer } { continue }
      if { $x0 == $x1 && $px == $x0 && $py > min($y0,$y1) && $py < max($y0,$y1) } { lappend inner $py }
      if { $y0 == $y1 && $py == $y0 && $px > min($x0,$x1) && $px < max($x0,$x1) } { lappend inner $px }
    }
    if { ![llength $inner] } {
      lappend split $edge
      continue
    }
    # Pieces keep the outer extensions only
    if { $x0 == $x1 } {
      set cuts [lsort -integer -unique [concat [list $y0 $y1] $inner]]
      if { $y0 > $y1 } { set cuts [lreverse $cuts] }
      for { set i 0 } { $i < [llength $cuts] - 1 } { incr i } {
        lappend split [list seg $layer $x0 [lindex $cuts $i] $x0 [lindex $cuts [expr {$i+1}]] \
          [expr { $i == 0 ? $ext0 : "" }] [expr { $i == [llength $cuts] - 2 ? $ext1 : "" }]]
      }
    } else {
      set cuts [lsort -integer -unique [concat [list $x0 $x1] $inner]]
      if { $x0 > $x1 } { set cuts [lreverse $cuts] }
      for { set i 0 } { $i < [llength $cuts] - 1 } { incr i } {
        lappend split [list seg $layer [lindex $cuts $i] $y0 [lindex $cuts [expr {$i+1}]] $y0 \
          [expr { $i == 0 ? $ext0 : "" }] [expr { $i == [llength $cuts] - 2 ? $ext1 : "" }]]
      }
    }
  }

  # Nodes and their edges
  set node_edges [dict create]
  set index 0
  foreach edge $split {
    switch [lindex $edge 0] {
      seg {
        dict lappend node_edges "[lindex $edge 1] [lindex $edge 2] [lindex $edge 3]" $index
        dict lappend node_edges "[lindex $edge 1] [lindex $edge 4] [lindex $edge 5]" $index
      }
      via {
        dict lappend node_edges "[lindex $edge 1] [lindex $edge 3] [lindex $edge 4]" $index
        dict lappend node_edges "[lindex $edge 2] [lindex $edge 3] [lindex $edge 4]" $index
      }
    }
    incr index
  }
  set removed [dict create]
  proc in_boxes { node boxes } {
    lassign $node layer x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { return 1 }
    }
    return 0
  }
  set queue {}
  dict for {node list} $node_edges {
    if { [in_boxes $node $cut_boxes] && ![in_boxes $node $keep_boxes] } {
      lappend queue $node
    }
  }
  while { [llength $queue] } {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set live {}
    foreach e [dict get $node_edges $node] {
      if { ![dict exists $removed $e] } { lappend live $e }
    }
    if { [llength $live] != 1 || [in_boxes $node $keep_boxes] } { continue }
    set e [lindex $live 0]
    set edge [lindex $split $e]
    if { [lindex $edge 0] eq "seg" } {
      if { [lindex $edge 1] ni $cuttable } { continue }
      set ends [list "[lindex $edge 1] [lindex $edge 2] [lindex $edge 3]" "[lindex $edge 1] [lindex $edge 4] [lindex $edge 5]"]
    } else {
      if { [lindex $edge 2] ni $cuttable } { continue }
      set ends [list "[lindex $edge 1] [lindex $edge 3] [lindex $edge 4]" "[lindex $edge 2] [lindex $edge 3] [lindex $edge 4]"]
    }
    dict set removed $e 1
    foreach end $ends {
      if { $end ne $node } { lappend queue $end }
    }
  }

  # Patches go with a node that has lost all its edges
  set result {}
  set index 0
  foreach edge $split {
    if { [lindex $edge 0] eq "rect" } {
      set node "[lindex $edge 1] [lindex $edge 2] [lindex $edge 3]"
      if { [dict exists $node_edges $node] } {
        set live 0
        foreach e [dict get $node_edges $node] {
          if { ![dict exists $removed $e] } { incr live }
        }
        if { $live == 0 } { incr index; continue }
      }
    } elseif { [dict exists $removed $index] } {
      incr index
      continue
    }
    lappend result $edge
    incr index
  }
  return [list $result [dict size $removed]]
}
