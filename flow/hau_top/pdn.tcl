# Top supply grid, from the cell rails up to an M8/M9 mesh over the whole die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Slice rows: the channel between them and each row's centre line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower_top ""
set upper_bottom ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "hau_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MY} } {
    set lower_top [expr { [$box yMax] / double($dbu) }]
    set lower_centre [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  } else {
    set upper_bottom [expr { [$box yMin] / double($dbu) }]
    set upper_centre [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set slice_height [expr { [$box dy] / double($dbu) }]
}
if { $lower_top eq "" || $upper_bottom eq "" } {
  utl::error FLW 791 "The supply grid needs the slices placed in two rows."
}
set channel_middle [expr { ($lower_top + $upper_bottom) / 2 }]
set core_bottom [expr { [[$block getCoreArea] yMin] / double($dbu) }]

# Offset of the first strap's centre line from the lower edge of a grid's area that centres a pair
# of straps of the given width, spacing and pitch on a line
proc centred_offset { middle area_bottom width spacing pitch } {
  set start [expr { $middle - ($width + $spacing) / 2 - $area_bottom }]
  return [format "%.3f" [expr { fmod(fmod($start, $pitch) + $pitch, $pitch) }]]
}

# Each slice is a black box to the drop analysis, its current drawn at the middle of each of its
# M5 supply pins, on the slice's centre line. The M8 pitch is the nearest to 10.8 um that puts an
# M8 pair over both rows' centre lines, and so over the channel midway between them too; each
# slice gets an M6 pair on the same lines and M7 straps every 5.4 um that join them.
set row_distance [expr { $upper_centre - $lower_centre }]
set m8_pitch [format "%.3f" [expr { $row_distance / round($row_distance / 10.8) }]]
set m8_pitch [expr { round($m8_pitch / 0.004) * 0.004 }]
set m6_offset [centred_offset $channel_middle $core_bottom 0.288 0.096 10.8]
set m8_offset [centred_offset $lower_centre $core_bottom 1.6 1.0 $m8_pitch]
set slice_m6_offset [centred_offset [expr { $slice_height / 2 }] 0 0.576 0.096 $m8_pitch]

# Core grid. M8 and M9 carry no signals; M9's straps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 stand closer than the spacing rules of V6 and V8 allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: M6 pairs of 0.576 um straps on the M8 lines, crossing every M5 supply pin of the slice,
# and M7 straps of 0.288 um every 5.4 um up to M8. M6 and M7 carry the top's wires over the
# slices, and these straps take 12% and 16% of them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hau_slice
add_pdn_stripe -grid slices -layer M6 -width 0.576 -spacing 0.096 -pitch $m8_pitch \
  -offset $slice_m6_offset
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Bin register files, whose supply pins run across them on M4 and whose current the analysis
# draws at the middle of each. Their own M5, M6 and M7 straps cover the macro alone, and the M5
# straps keep 1.5 um off the pin edge on the west, where the signal wires leave on M4.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 1.5
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.288 -spacing 0.288 -pitch 2.7 -offset 1.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

puts [format "Row channel %.3f to %.3f um, slice centre lines %.3f and %.3f um" \
  $lower_top $upper_bottom $lower_centre $upper_centre]
puts [format "M6 offset %s um; M8 pitch %.3f um, offset %s um; slice M6 offset %s um" \
  $m6_offset $m8_pitch $m8_offset $slice_m6_offset]
