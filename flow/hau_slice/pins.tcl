# Slice pins on the north edge, grouped by interface in data-flow order, clock at the east end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]

set interfaces {
  {bus_valid bus_hit bus_end bus0_data bus1_data}
  {body_pop}
  {link_assign_valid link_assign_tag0 link_assign_tag1 link_clear_valid link_clear_tag0
   link_clear_tag1 link_block_valid link_block_tag link_block_data}
  {retire_valid retire_tag0 retire_tag1}
  {anyhit_valid anyhit_ready anyhit_shader anyhit_data}
  {result_valid result_ready result_ray result_hit result_distance result_record result_anyhits}
  {event_update event_drop event_beat_drop}
  {rst_n scan_en scan_in scan_out}
}

# Ports of each interface, bits in ascending order
set bits_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    set base $name
    set bit 0
  }
  dict lappend bits_of $base [list $bit $name]
}

set placed {}
set ordered {}
foreach interface $interfaces {
  set group {}
  foreach base $interface {
    if { ![dict exists $bits_of $base] } {
      utl::error FLW 701 "Slice port $base is missing."
    }
    foreach bit [lsort -integer -index 0 [dict get $bits_of $base]] {
      lappend group [lindex $bit 1]
      lappend placed [lindex $bit 1]
    }
  }
  lappend ordered $group
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name eq "clk" } {
    continue
  }
  if { $name ni $placed } {
    utl::error FLW 702 "Slice port $name belongs to no interface of the pin plan."
  }
}

# Pitch in M5 tracks, the widest that fits with a gap of eight tracks between interfaces
set track 0.048
set edge 2.016
set gap 8
set count [llength $placed]
set span [expr { $die_right - $die_left - 2 * $edge }]
set pitch [expr { int(floor($span / $track - $gap * [llength $ordered]) / $count) }]
set pitch [expr { min($pitch, 4) }]
if { $pitch < 2 } {
  utl::error FLW 703 "The north edge has no room for $count pins."
}
puts "Slice pins: $count at a pitch of [expr { $pitch * $track }] um"

# Pin shapes lie inside the die and touch its edge
set layer $::env(PIN_LAYER)
set length 0.192
set y [expr { $die_top - $length / 2 }]
set x [expr { $die_left + $edge + 0.012 }]
foreach group $ordered {
  foreach name $group {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.024 $length]
    set x [expr { $x + $pitch * $track }]
  }
  set x [expr { $x + $gap * $track }]
}

# Clock at the inner corner, so that the four mirrored slices take it at the group's centre
set clock_x [expr { $die_right - $edge + 0.012 - 4 * $track }]
place_pin -pin_name clk -layer $layer -location [list $clock_x $y] -pin_size [list 0.024 $length]
