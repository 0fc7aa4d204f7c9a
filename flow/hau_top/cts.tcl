# Clock trunk of the top, built by hand before the tree builder grows the leaf trees. It runs from
# clk at the southwest corner along the south edge, up the column channel to the centre of the
# slice group, where a driver next to each slice's clock pin takes its branch, and on east along the
# row channel into the top region. Only the top's own registers, the register files and the AXI
# divider get trees, from the end of the trunk.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Clock wires go on M5 and above, whose resistance is far below the platform's estimate for clocks
set_wire_rc -clock -layer M5

# Slices, clock port and row channel
set slices {}
set lower_top ""
set upper_bottom ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "hau_slice" } {
    continue
  }
  lappend slices $inst
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MY} } {
    set lower_top [$box yMax]
  } else {
    set upper_bottom [$box yMin]
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 801 "The clock trunk needs the four slices."
}
set channel_middle [expr { ($lower_top + $upper_bottom) / 2 }]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y

# Centre of the group: between the slices' clock pins
set pin_xs {}
foreach slice $slices {
  lassign [[$slice findITerm clk] getAvgXY] found x y
  lappend pin_xs $x
}
set column_west [tcl::mathfunc::min {*}$pin_xs]
set column_east [tcl::mathfunc::max {*}$pin_xs]
set east_left [expr { [$die xMin] + round($::env(WEST_FRACTION) * [$die dx]) }]

# Trunk buffers in order, each with the location it is put at before legalization
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_L]
set row_height [$trunk_master getHeight]
set south_y [$core yMin]
set centre_x [expr { $column_west - [um 2.0] - [$trunk_master getWidth] }]
set trunk [list \
  [list clk_root_buffer [expr { $port_x + [um 1.0] }] $south_y] \
  [list clk_south_buffer [expr { ($port_x + $column_west) / 2 }] $south_y] \
  [list clk_column_buffer $centre_x $south_y] \
  [list clk_centre_buffer $centre_x [expr { $channel_middle - $row_height / 2 }]] \
  [list clk_channel_buffer [expr { ($column_east + $east_left) / 2 }] [expr { $channel_middle - $row_height / 2 }]] \
  [list clk_top_buffer [expr { $east_left + [um 4.0] }] [expr { $channel_middle - $row_height / 2 }]]]

proc place_cell { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sinks of the clock port before the trunk takes them
set slice_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "hau_slice" } {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}

# Chain of trunk buffers from the port
set driven $clock_net
set trunk_cells {}
foreach stage $trunk {
  lassign $stage name x y
  set inst [place_cell $block $trunk_master $name $x $y]
  [$inst findITerm A] connect $driven
  set driven [odb::dbNet_create $block ${name}_out]
  $driven setSigType CLOCK
  [$inst findITerm Y] connect $driven
  lappend trunk_cells $inst
  set net_after($name) $driven
}

# Slice branches: one driver beside each slice's clock pin, fed from the centre of the group
# through a chain of three buffers of their own. Flat timing of the routed levels put the slices'
# registers at 505 to 527 ps at the slow corner with a chain of six, and the top's at 435 to 488 ps.
# Three buffers fewer take about 54 ps off the slices, which centres them on the top's registers.
set centre_net $net_after(clk_centre_buffer)
set chain { clk_slice_delay_0 clk_slice_delay_1 clk_slice_buffer }
set level 0
foreach name $chain {
  set master [expr { $name eq "clk_slice_buffer" ? $branch_master : $trunk_master }]
  set inst [place_cell $block $master $name $centre_x \
    [expr { $channel_middle + $row_height / 2 + $level * $row_height }]]
  [$inst findITerm A] connect $centre_net
  set centre_net [odb::dbNet_create $block ${name}_out]
  $centre_net setSigType CLOCK
  [$inst findITerm Y] connect $centre_net
  lappend trunk_cells $inst
  incr level
}

foreach iterm $slice_pins {
  set slice [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [expr { $x < ($column_west + $column_east) / 2 ? $column_west - [um 1.0] - [$branch_master getWidth] : $column_east + [um 1.0] }]
  set y [expr { $y < $channel_middle ? $lower_top : $upper_bottom - $row_height }]
  set driver [place_cell $block $branch_master clk_[$slice getName]_buffer $x $y]
  [$driver findITerm A] connect $centre_net
  set branch [odb::dbNet_create $block clk_[$slice getName]]
  $branch setSigType CLOCK
  [$driver findITerm Y] connect $branch
  $iterm disconnect
  $iterm connect $branch
  lappend trunk_cells $driver
}

# Top registers, register files and the divider's gate hang on the end of the trunk
set leaf_net $net_after(clk_top_buffer)
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $leaf_net
}

# The divider's gated clock gets its own tree, which the leaf list must name. A register file's
# clock gate drives its one macro pin directly, sized for it in the floorplan hook, and its net
# gets no tree: the tree builder balances the gate's clock pin by the delay behind it.
set leaf_nets [list [$leaf_net getName]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated eq "NULL" } {
      continue
    }
    set drives_macro 0
    foreach iterm [$gated getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set drives_macro 1
      }
    }
    if { !$drives_macro } {
      lappend leaf_nets [$gated getName]
    }
  }
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells { get_cells [$inst getName] }]
puts "Clock trunk: [llength $trunk_cells] buffers, leaf nets $leaf_nets"

set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable -repair_clock_nets]
