# Core and die of the slice, sized from its netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, with each flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Core at the target utilization after the repair that placement adds, and a die of the planned
# aspect around it. The height steps by two rows, the width by 0.432 um (sites and M5 tracks).
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set aspect $::env(TARGET_ASPECT)
set core_area [expr { ($cell_area * $::env(PLACEMENT_GROWTH) + $macro_area) / $utilization }]
set core_height [expr { sqrt($core_area / $aspect) }]
set margin $::env(CORE_MARGIN_UM)
set die_height [expr { ceil(($core_height + 2 * $margin) / 0.54) * 0.54 }]
set die_width [expr { round($die_height * $aspect / 0.432) * 0.432 }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
puts [format "Slice cells %.1f um2 with scan flops, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]
