# Die of the top, sized from the slice group in the west and the top logic in the east

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Top cells with each flop counted as its scan twin, the bin register files and the slice size
set cell_area 0.0
set regfile_area 0.0
set slice_master NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { $name eq "hau_slice" } {
    set slice_master $master
  } elseif { [$master isBlock] } {
    set regfile_area [expr { $regfile_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $slice_master eq "NULL" } {
  utl::error FLW 761 "The top netlist has no hau_slice instance."
}
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

# The group of four slices and its two channels
set margin $::env(CORE_MARGIN_UM)
set group_width [expr { 2 * $slice_width + $::env(COLUMN_CHANNEL_UM) }]
set group_height [expr { 2 * $slice_height + $::env(ROW_CHANNEL_UM) }]

# Width that fits the group into the west share, and width whose east share (between the group and
# the keep-out strip) holds the top at its utilization. The die takes the larger, rounded up to a
# height of whole groups of four rows, which puts the width on the M5 track grid.
set aspect $::env(TARGET_ASPECT)
set west $::env(WEST_FRACTION)
set east [expr { 1.0 - $west - $::env(EAST_KEEPOUT_FRACTION) }]
set top_area [expr { ($cell_area * $::env(PLACEMENT_GROWTH) + $regfile_area) / ($::env(EAST_UTILIZATION) / 100.0) }]
set width_for_group [expr { ($margin + $group_width) / $west }]
set width_for_group [expr { max($width_for_group, $aspect * ($group_height + 2 * $margin)) }]
set width_for_top [expr { sqrt($top_area * $aspect / $east) }]
set die_width [expr { max($width_for_group, $width_for_top) }]
set step [expr { 2 * 0.54 }]
set die_height [expr { ceil($die_width / $aspect / $step) * $step }]
set die_width [expr { $die_height * $aspect }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
puts [format "Top cells %.1f um2 with scan flops, register files %.1f um2, slice %.3f x %.3f um" \
  $cell_area $regfile_area $slice_width $slice_height]
puts [format "Die width for the slice group %.3f um, for the top logic %.3f um" $width_for_group $width_for_top]
puts [format "Die %.3f x %.3f um" $die_width $die_height]
