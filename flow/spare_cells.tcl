# Spare cell clusters after global placement, ahead of the scan stitch, as flow/spare_cells.plan gives them

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

# Plan
set spare_cells {}
set spare_ties {}
set spare_dense {}
set spare_grid {}
set plan [open [file join [file dirname [info script]] spare_cells.plan]]
foreach line [split [read $plan] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if { ![llength $fields] } {
    continue
  }
  switch [lindex $fields 0] {
    cell { lappend spare_cells [lrange $fields 1 4] }
    tie { dict set spare_ties [lindex $fields 1] [lindex $fields 2] }
    level {
      if { [lindex $fields 1] eq $level } {
        set spare_grid [lrange $fields 2 4]
      }
    }
    dense {
      if { [lindex $fields 1] eq $level } {
        lappend spare_dense [lindex $fields 2]
      }
    }
    default { utl::error FLW 901 "Unread line of the spare cell plan: $line" }
  }
}
close $plan
if { ![llength $spare_grid] } {
  utl::error FLW 902 "The spare cell plan has no grid for $level."
}
lassign $spare_grid pitch_um reach_um keepout_um
set pitch [expr { round($pitch_um * $dbu) }]

# Places in the rows: every row segment, which the flow has already cut around the macros
set core [$block getCoreArea]
set east_limit [expr { [[$block getDieArea] xMax] - round($keepout_um * $dbu) }]
set cluster_width 0
foreach cell $spare_cells {
  set master [$db findMaster [lindex $cell 1]]
  if { $master eq "NULL" } {
    utl::error FLW 903 "No spare master [lindex $cell 1]."
  }
  incr cluster_width [expr { [$master getWidth] * [lindex $cell 2] }]
}
dict for {tie name} $spare_ties {
  incr cluster_width [[$db findMaster $name] getWidth]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_max [expr { min([$box xMax], $east_limit) }]
  if { $x_max - [$box xMin] >= $cluster_width } {
    lappend segments [list [$box xMin] [expr { $x_max - $cluster_width }] [$box yMin] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
}

# Nearest start of a cluster to a point: its row segment, x and Manhattan distance
proc spare_nearest { segments x y } {
  set best {}
  foreach segment $segments {
    lassign $segment x_min x_max row_y site orient
    set place_x [expr { min(max($x - ($x - $x_min) % $site, $x_min), $x_max) }]
    set distance [expr { abs($place_x - $x) + abs($row_y - $y) }]
    if { ![llength $best] || $distance < [lindex $best 2] } {
      set best [list $segment $place_x $distance]
    }
  }
  return $best
}

# Grid clusters, each moved to the nearest row within half a pitch. A column that falls into the
# keep-out moves to its edge, so that the cells along it stay within reach.
set sites {}
for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
    if { $x > $east_limit - $cluster_width } {
      if { $x - ($east_limit - $cluster_width) > $pitch / 2 } {
        continue
      }
      set x [expr { $east_limit - $cluster_width }]
    }
    lassign [spare_nearest $segments $x $y] segment place_x distance
    if { [llength $segment] && $distance <= $pitch / 2 } {
      lappend sites [list $segment $place_x]
    }
  }
}

# Denser clusters at the centre of each group that the plan names
foreach prefix $spare_dense {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if { [string first $prefix [string map {\\ {}} [$inst getName]]] == 0 } {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 904 "No instance of $level starts with $prefix."
  }
  lassign [spare_nearest $segments [expr { $sum_x / $count }] [expr { $sum_y / $count }]] segment place_x
  lappend sites [list $segment $place_x]
}

# Nets that every spare flop shares
proc spare_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 905 "The spare flops need the port $name."
  }
  return [$bterm getNet]
}
set clock_net [spare_port_net $block clk]
set enable_net [spare_port_net $block scan_en]

# Clusters: ties first, then the cells, side by side in one row
proc spare_cell { block db name master_name segment x } {
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient [lindex $segment 4]
  $inst setLocation $x [lindex $segment 2]
  $inst setPlacementStatus PLACED
  return $inst
}

# A cluster gets its flop only among registers, whose clock tree then reaches it without a branch
# of its own. Under the top's slices the rows hold only the port and feed buffers of the slices.
set registers {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend registers [$inst getLocation]
  }
}
proc spare_registers_near { registers x y distance } {
  set count 0
  foreach location $registers {
    lassign $location register_x register_y
    if { abs($register_x - $x) + abs($register_y - $y) <= $distance } {
      incr count
    }
  }
  return $count
}

set index 0
set area 0
set flops 0
foreach site $sites {
  lassign $site segment x
  set with_flop [expr { [spare_registers_near $registers $x [lindex $segment 2] [expr { $pitch / 2 }]] >= 4 }]
  set cluster [format "spare_c%03d" $index]
  set tie_nets {}
  dict for {tie name} $spare_ties {
    set inst [spare_cell $block $db ${cluster}_tie$tie $name $segment $x]
    set net [odb::dbNet_create $block ${cluster}_$tie]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
    dict set tie_nets $tie $net
    incr x [[$inst getMaster] getWidth]
    set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
  }
  foreach cell $spare_cells {
    lassign $cell kind master_name count tie
    for { set copy 0 } { $copy < $count } { incr copy } {
      if { $kind eq "flop" && !$with_flop } {
        continue
      }
      set inst [spare_cell $block $db ${cluster}_$kind$copy $master_name $segment $x]
      incr x [[$inst getMaster] getWidth]
      set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
      if { $kind eq "flop" } {
        incr flops
        [$inst findITerm D] connect [dict get $tie_nets $tie]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm QN] connect [odb::dbNet_create $block ${cluster}_${kind}${copy}_q]
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [dict get $tie_nets $tie]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $tie_nets {
    $net setDoNotTouch 1
  }
  incr index
}
global_connect

puts [format "Spare cells: %d clusters of %d cells, %d of them with a flop, %.2f um2, pitch %s um" $index \
  [expr { [llength [dict keys $spare_ties]] + [tcl::mathop::+ {*}[lmap cell $spare_cells { lindex $cell 2 }]] }] \
  $flops [expr { $area / double($dbu * $dbu) }] $pitch_um]
