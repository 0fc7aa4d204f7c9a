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
set pairs [list [list $record_low $record_high 0.25] [list $micro $closest 0.75]]
set pin_halo [expr { round($::env(MACRO_PIN_HALO_UM) * $dbu) }]
foreach pair $pairs {
  lassign $pair west east share
  set middle [expr { $core_left + round($core_width * $share / $site) * $site }]
  set west_width [[$west getMaster] getWidth]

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
}

foreach inst [list $record_low $record_high $micro $closest] {
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
}
