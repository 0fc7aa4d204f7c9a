# Slices in a mirrored 2x2 group in the west, bin register files against the east keep-out strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set um [expr { double($dbu) }]

proc instance_of { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 771 "Instance $name is missing."
  }
  return $inst
}

# An origin at or right of x whose slice pins, at pin_x in a master of the given width, land on
# an M5 track
proc on_track { x pin_x width mirrored } {
  set pitch 48
  set offset 12
  set wanted [expr { $mirrored ? ($offset - $width + $pin_x) : ($offset - $pin_x) }]
  set shift [expr { (($wanted - $x) % $pitch + $pitch) % $pitch }]
  return [expr { $x + $shift }]
}

# Slice size and the M5 position of its first signal pin
set slice [[instance_of $block u_slice0] getMaster]
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set pin_x ""
foreach mterm [$slice getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk" } {
    continue
  }
  set box [$mterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  break
}
if { $pin_x eq "" } {
  utl::error FLW 773 "The slice view has no signal pins."
}

# Group placement: rows of the channels on the row grid, and the group as high as the south strip
# allows. The strip keeps rows below the slices' row halo for the clock trunk, and what height is
# left over goes to the north strip, which nothing needs.
set row_pair [expr { round(0.54 * $dbu) }]
set row_channel [expr { round($::env(ROW_CHANNEL_UM) * $dbu) }]
set column_channel [expr { round($::env(COLUMN_CHANNEL_UM) * $dbu) }]
set south_strip [expr { round($::env(SOUTH_STRIP_UM) * $dbu) }]
set group_height [expr { 2 * $slice_height + $row_channel }]
set spare [expr { [$core dy] - $group_height }]
if { $spare < $south_strip } {
  utl::error FLW 774 [format "The core is %.3f um short of the slice group and its south strip." \
    [expr { ($south_strip - $spare) / $um }]]
}
set bottom [expr { [$core yMin] + ($south_strip / $row_pair) * $row_pair }]
set top_row [expr { $bottom + $slice_height + $row_channel }]
set west [on_track [$core xMin] $pin_x $slice_width 0]
set east [on_track [expr { $west + $slice_width + $column_channel }] $pin_x $slice_width 1]

# Each slice's pins face the row channel and its clock pin the group's centre
set slices [list \
  [list u_slice0 R0 $west $bottom] \
  [list u_slice1 MY $east $bottom] \
  [list u_slice2 MX $west $top_row] \
  [list u_slice3 R180 $east $top_row]]
foreach entry $slices {
  lassign $entry name orient x y
  set inst [instance_of $block $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set group_right [expr { $east + $slice_width }]
set group_top [expr { $top_row + $slice_height }]
set east_left [expr { [$die xMin] + round($::env(WEST_FRACTION) * [$die dx]) }]
if { $group_right > $east_left } {
  utl::error FLW 772 [format "The slice group reaches %.3f um, past the west share at %.3f um." \
    [expr { $group_right / $um }] [expr { $east_left / $um }]]
}

# Areas without cells lose their rows as well as getting a blockage, because taps and end caps
# would otherwise be put into them
proc keep_out { block x_min y_min x_max y_max } {
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr { ($x_min - $row_x) / $pitch }]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient $direction $left_sites $pitch
    }
    set right_x [expr { $row_x + (($x_max - $row_x + $pitch - 1) / $pitch) * $pitch }]
    set right_sites [expr { ($row_end - $right_x) / $pitch }]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient $direction $right_sites $pitch
    }
  }
}

# No cells in the column channel, whose rows would be too short for taps, nor in the slivers
# beside the group
keep_out $block [expr { $west + $slice_width }] $bottom $east $group_top
keep_out $block [$core xMin] $bottom $west $group_top
keep_out $block $group_right $bottom $east_left $group_top

# The rows along the group's south and north edges are reached only over a whole slice on M7.
# The placer had put about 1,000 cells there, so a soft blockage keeps logic out, while buffers of
# the clock and scan inputs at the south pins may still go in.
foreach strip [list [list [$core yMin] $bottom] [list $group_top [$core yMax]]] {
  lassign $strip y_min y_max
  if { $y_max > $y_min } {
    set blockage [odb::dbBlockage_create $block [$core xMin] $y_min $east_left $y_max]
    $blockage setSoft
  }
}

# East strip that the later outline gives away: wires cross it, cells stay out
set strip_left [expr { [$die xMax] - round($::env(EAST_KEEPOUT_FRACTION) * [$die dx]) }]
set site [expr { round(0.054 * $dbu) }]
set strip_left [expr { [$core xMin] + (($strip_left - [$core xMin]) / $site) * $site }]
keep_out $block $strip_left [$core yMin] [$core xMax] [$core yMax]

# Bin register files flush with the strip and with the core's north and south edges, pins to the
# west, in their pairs: pair 0 in the north, pair 1 in the south. The middle of the column stays
# free for the any-hit launch towards the east pins.
set track [expr { round(0.048 * $dbu) }]
set pin_halo [expr { round($::env(MACRO_PIN_HALO_UM) * $dbu) }]
set pin_column [expr { round(0.1 * $dbu) }]
set m5 [[[ord::get_db] getTech] findLayer M5]
set regfile_height [[[instance_of $block {u_coalescer.g_pair[0].u_low.u_macro}] getMaster] getHeight]
set north_bottom [expr { (([$core yMax] - 2 * $regfile_height) / $track) * $track }]
set south_bottom [expr { (([$core yMin] + $track - 1) / $track) * $track }]
set regfiles [list \
  [list {u_coalescer.g_pair[0].u_high.u_macro} [expr { $north_bottom + $regfile_height }]] \
  [list {u_coalescer.g_pair[0].u_low.u_macro} $north_bottom] \
  [list {u_coalescer.g_pair[1].u_high.u_macro} [expr { $south_bottom + $regfile_height }]] \
  [list {u_coalescer.g_pair[1].u_low.u_macro} $south_bottom]]
foreach entry $regfiles {
  lassign $entry name y
  set inst [instance_of $block $name]
  set x [expr { $strip_left - [[$inst getMaster] getWidth] }]
  set x [expr { ($x / $site) * $site }]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # No M5 over the pins, so every pin is left westwards on M4. A via in a pin has an M4 end that
  # reaches 60 nm into the file, onto its supply rails, which the router took for nets that run
  # east over the file. No cells stand in front of the pins either, to keep M4 free there.
  set box [$inst getBBox]
  keep_out $block [expr { [$box xMin] - $pin_halo }] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr { [$box xMin] + $pin_column }] [$box yMax]
}

foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr { [$box xMin] / $um }] [expr { [$box yMin] / $um }] [$inst getOrient]]
  }
}
puts [format "Slice group %.3f to %.3f um across, %.3f to %.3f um up; east region from %.3f um, strip from %.3f um" \
  [expr { $west / $um }] [expr { $group_right / $um }] [expr { $bottom / $um }] [expr { $group_top / $um }] \
  [expr { $east_left / $um }] [expr { $strip_left / $um }]]
