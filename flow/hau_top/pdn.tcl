# Top supply grid, from the cell rails up to an M8/M9 mesh over the whole die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Row channel between the slice rows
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
  } else {
    set upper_bottom [expr { [$box yMin] / double($dbu) }]
  }
}
if { $lower_top eq "" || $upper_bottom eq "" } {
  utl::error FLW 791 "The supply grid needs the slices placed in two rows."
}
set channel_middle [expr { ($lower_top + $upper_bottom) / 2 }]
set core_bottom [expr { [[$block getCoreArea] yMin] / double($dbu) }]

# Offset of the first strap's centre line from the core's lower edge that centres a pair of straps
# of the given width, spacing and pitch on the row channel
proc centred_offset { middle core_bottom width spacing pitch } {
  set start [expr { $middle - ($width + $spacing) / 2 - $core_bottom }]
  return [format "%.3f" [expr { fmod(fmod($start, $pitch) + $pitch, $pitch) }]]
}
set m6_offset [centred_offset $channel_middle $core_bottom 0.288 0.096 10.8]
set m8_offset [centred_offset $channel_middle $core_bottom 1.6 1.6 21.6]

# Straps. M6 and M7 are the only signal layers over the slices and carry every wire that leaves
# the row channel, so the slices get no straps on them (their grid below). The M6 pitch leaves one
# pair in the channel and the M8 offset puts one pair over it, so the channel's cells reach the
# mesh without straps over the slices.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 stand closer than the spacing rules of V6 and V8 allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M5 straps rise to each M8 strap that crosses them through stacked vias, whose M6
# and M7 pads are all that the grid puts on those layers over a slice. The stack's V6 and V7 arrays
# get the same cut pitch as the straps' own.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hau_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

# Register files, whose supply pins run across them on M4
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid regfiles -layers {M4 M5}

puts [format "Row channel %.3f to %.3f um, M6 offset %s um, M8 offset %s um" \
  $lower_top $upper_bottom $m6_offset $m8_offset]
