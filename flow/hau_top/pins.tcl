# Top pins, grouped by interface on the edges that the floorplan gives them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set die_width [expr { $die_right - $die_left }]

# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::pin_die [list $die_left $die_bottom $die_right $die_top]
set ::pin_bits [dict create]
set ::pin_placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    set base $name
    set bit 0
  }
  dict lappend ::pin_bits $base [list $bit $name]
}

# Ports of each name, bits in ascending order
proc ports_of { bases } {
  set names {}
  foreach base $bases {
    if { ![dict exists $::pin_bits $base] } {
      utl::error FLW 762 "Top port $base is missing."
    }
    foreach bit [lsort -integer -index 0 [dict get $::pin_bits $base]] {
      lappend names [lindex $bit 1]
    }
  }
  lappend ::pin_placed {*}$names
  return $names
}

# Pins spread evenly from start over span along one edge, alternating between layers, each on a
# track of its layer (offset and pitch across the edge)
proc place_row { names edge layers start span } {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set length 0.192
  lassign $::pin_die left bottom right top
  set step [expr { $span / max([llength $names], 1) }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    lassign [dict get $tracks $layer] offset pitch
    set along [expr { $start + ($index + 0.5) * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    set width [dict get $widths $layer]
    switch $edge {
      west  { set location [list [expr { $left + $length / 2 }] $along]; set size [list $length $width] }
      east  { set location [list [expr { $right - $length / 2 }] $along]; set size [list $length $width] }
      south { set location [list $along [expr { $bottom + $length / 2 }]]; set size [list $width $length] }
      north { set location [list $along [expr { $top - $length / 2 }]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Slice group and east region, as the macro placement derives them
set margin $::env(CORE_MARGIN_UM)
set slice [[ord::get_db] findMaster hau_slice]
set slice_width [expr { [$slice getWidth] / double($dbu) }]
set slice_height [expr { [$slice getHeight] / double($dbu) }]
set group_bottom [expr { $die_bottom + $margin + floor($::env(SOUTH_STRIP_UM) / 0.54 + 1e-6) * 0.54 }]
set channel_middle [expr { $group_bottom + $slice_height + $::env(ROW_CHANNEL_UM) / 2 }]
set channel [expr { $::env(ROW_CHANNEL_UM) - 1.0 }]
set east_left [expr { $die_left + $::env(WEST_FRACTION) * $die_width }]

# Candidates, west, within the row channel
set names [ports_of {cand0_valid cand0_hit cand0_end cand0_data cand0_ready
  cand1_valid cand1_hit cand1_end cand1_data cand1_ready}]
place_row $names west {M4 M6} [expr { $channel_middle - $channel / 2 }] $channel

# Opacity requests and returns, north, from the boundary of the east region eastwards
set names [ports_of {opreq_valid opreq_ready opreq_tag opreq_key
  opret_valid opret_ready opret_tag opret_key opret_data}]
place_row $names north {M5 M7} [expr { $east_left + 1.0 }] [expr { 0.08 * [llength $names] }]

# Any-hits, east, around the middle of the edge
set names [ports_of {ahit_valid ahit_ready ahit_last ahit_shader ahit_data}]
set span [expr { 0.08 * [llength $names] }]
place_row $names east {M4 M6} [expr { $channel_middle - $span / 2 }] $span

# Resets, phase, registers and results, south, from the boundary of the east region eastwards
set names [ports_of {rst_n axi_phase s_axi_aresetn
  s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
  chit_valid chit_ready chit_ray chit_hit chit_distance chit_record chit_anyhits}]
place_row $names south {M5 M7} [expr { $east_left + 1.0 }] [expr { 0.08 * [llength $names] }]

# Scan, south, below the column channel, which leads up to the slices' scan pins in the row channel
set names [ports_of {scan_en scan_in scan_out}]
set column_middle [expr { $die_left + $margin + $slice_width + $::env(COLUMN_CHANNEL_UM) / 2 }]
set span [expr { 0.08 * [llength $names] }]
place_row $names south {M5 M7} [expr { $column_middle - $span / 2 }] $span

# Clock at the west end of the south edge
place_row [ports_of {clk}] south {M5} [expr { $die_left + 2.0 }] 0.1

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::pin_placed } {
    utl::error FLW 763 "Top port [$bterm getName] belongs to no interface of the pin plan."
  }
}
puts "Top pins: [llength $::pin_placed]"
