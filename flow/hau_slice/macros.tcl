# Register files of the slice along its south edge, in two back-to-back pairs with pins outward

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [$core dx]

proc macros_of { block master_name count } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 711 "Expected $count instances of $master_name, found [llength $found]."
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

lassign [macros_of $block fakeregfile_128x64 2] record_low record_high
set micro [macros_of $block fakeregfile_64x64 1]
set closest [macros_of $block fakeregfile_32x46 1]

# Bottom edges on an M4 track at the core's edge, so the pins sit on tracks and no short rows
# are left below the macros
set track [expr { round(0.048 * $dbu) }]
set site [expr { round(0.054 * $dbu) }]
set bottom [expr { (($core_bottom + $track - 1) / $track) * $track }]

# The records of rays 0-15 and 16-31 in the west pair, the micro-triangle words and the
# closest-hit records in the east pair. The west macro of a pair keeps its pins on the west
# (R0), the east one is mirrored to put them on the east (MY).
#
# The register files' M4 supply pins run to within 48 nm of the pin edge, and many signal pins lie
# on the very next track. A via dropped from M5 straight onto such a pin, or its metal patch, then
# breaks the end-of-line and corner spacing to the supply pin's end; an M4 wire that leaves the
# pin outward does not. An M5 routing obstruction along each pin edge therefore makes every pin
# take an M4 stub out of the macro before it rises. Each pair moves by up to half a strap pitch, in
# whole sites, to keep its pin edges, and so those obstructions, clear of the M5 supply straps.
source $::env(FLOW_SCRIPTS)/hau_slice/grid.tcl
set strap_pitch [expr { round($::slice_m5_pitch * $dbu) }]
set group_start [expr { $core_left + round(($::slice_m5_offset - $::slice_m5_width / 2) * $dbu) }]
set group_width [expr { round((2 * $::slice_m5_width + $::slice_m5_spacing) * $dbu) }]

# Distance from an x position to the nearest strap group
proc strap_clearance { x group_start group_width strap_pitch } {
  set phase [expr { (($x - $group_start) % $strap_pitch + $strap_pitch) % $strap_pitch }]
  if { $phase <= $group_width } {
    return 0
  }
  return [expr { min($phase - $group_width, $strap_pitch - $phase) }]
}

set pairs [list [list $record_low $record_high 0.25] [list $micro $closest 0.75]]
set pin_halo [expr { round($::env(MACRO_PIN_HALO_UM) * $dbu) }]
foreach pair $pairs {
  lassign $pair west east share
  set west_width [[$west getMaster] getWidth]
  set east_width [[$east getMaster] getWidth]
  set nominal [expr { $core_left + round($core_width * $share / $site) * $site }]
  set best ""
  set steps [expr { $strap_pitch / (2 * $site) + 1 }]
  for { set step -$steps } { $step <= $steps } { incr step } {
    set candidate [expr { $nominal + $step * $site }]
    set clearance [expr { min([strap_clearance [expr { $candidate - $west_width }] $group_start \
      $group_width $strap_pitch], [strap_clearance [expr { $candidate + $east_width }] \
      $group_start $group_width $strap_pitch]) }]
    if { $best eq "" || $clearance > $best_clearance
         || ($clearance == $best_clearance && abs($step) < abs($best)) } {
      set best $step
      set best_clearance $clearance
    }
  }
  set middle [expr { $nominal + $best * $site }]
  puts [format "Pair %s and %s moved %.3f um; pin edges %.3f um from the nearest M5 strap" \
    [$west getName] [$east getName] [expr { $best * $site / double($dbu) }] \
    [expr { $best_clearance / double($dbu) }]]
  if { $best_clearance < round(1.0 * $dbu) } {
    utl::error FLW 712 "The pin edges of [$west getName] and [$east getName] come within 1 um of an M5 strap."
  }

  $west setOrient R0
  $west setLocation [expr { $middle - $west_width }] $bottom
  $west setPlacementStatus FIRM
  $east setOrient MY
  $east setLocation $middle $bottom
  $east setPlacementStatus FIRM

  # Soft blockage in front of the pins keeps the placer from packing cells where the pins escape
  set box [$west getBBox]
  set blockage [odb::dbBlockage_create $block [expr { [$box xMin] - $pin_halo }] [$box yMin] \
    [$box xMin] [$box yMax]]
  $blockage setSoft
  set box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr { [$box xMax] + $pin_halo }] [$box yMax]]
  $blockage setSoft

  # No M5 within 120 nm of either side of a pin edge
  set m5 [[ord::get_db_tech] findLayer M5]
  set band [expr { round(0.12 * $dbu) }]
  foreach edge [list [[$west getBBox] xMin] [[$east getBBox] xMax]] {
    odb::dbObstruction_create $block $m5 [expr { $edge - $band }] $bottom [expr { $edge + $band }] \
      [expr { max([[$west getBBox] yMax], [[$east getBBox] yMax]) }]
  }
}

foreach inst [list $record_low $record_high $micro $closest] {
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
}
