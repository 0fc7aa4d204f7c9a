# Clock trunk of the top, built by hand before the tree builder grows the leaf trees. It runs from
# clk at the southwest corner along the south edge and up the column channel to the centre of the
# slice group, where a buffer feeds a driver beside each slice's clock pin, and on east along the
# row channel. Each group of the top's sinks gets a root driver of its own, fed from the trunk point
# nearest to it, and the tree builder grows a tree below each root. After the tree,
# flow/hau_top/cts_repair.tcl pads each group's feed with buffers to the plan's arrival.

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
  [list clk_middle_buffer [expr { ($centre_x + ($column_east + $east_left) / 2) / 2 }] [expr { $channel_middle - $row_height / 2 }]] \
  [list clk_channel_buffer [expr { ($column_east + $east_left) / 2 }] [expr { $channel_middle - $row_height / 2 }]]]

proc place_cell { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Middle of a list of pins, in database units
proc centroid { iterms } {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  return [list [expr { $x_sum / [llength $iterms] }] [expr { $y_sum / [llength $iterms] }]]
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
# through a buffer of its own. The slices' registers are the reference of every group's arrival,
# since the top's groups can be padded and the slices can't. With the row channel's two roots also
# on the centre, a chain of two put the slices' registers at 441 to 474 ps at SS in flat timing,
# 26 ps behind the east region's tree, whose unpadded arrival sets the earliest the top can be.
set centre_net $net_after(clk_centre_buffer)
set chain { clk_slice_delay_0 clk_slice_buffer }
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

# Sink groups of the top, by unit and place: the intake (candidate skids and the registers that
# they load, west of the column channel), the rest of the row channel, the register gates and the
# registers behind them, the AXI divider's gate, and the east region with the register files'
# gates. The intake's few control registers that placement puts further east join the channel's
# group: with them, the intake's tree spanned the channel's 300 um and came out 30 ps later on the
# routed wires than on the estimates.
proc sink_group { inst lower_top upper_bottom east_left column_middle } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [string match ICG* $master] && ![string match *u_clock_gates* $name] } {
    if { [string match *u_clock_divider* $name] } {
      return axi
    }
    if { $x < $east_left && $y > $lower_top && $y < $upper_bottom } {
      return link
    }
    return gates
  }
  if { [string match u_intake.* $name] && $x < $column_middle } {
    return intake
  }
  if { $x < $east_left && $y > $lower_top && $y < $upper_bottom } {
    return channel
  }
  return east
}

set group_sinks [dict create]
foreach iterm $top_sinks {
  dict lappend group_sinks [sink_group [$iterm getInst] $lower_top $upper_bottom $east_left \
    [expr { ($column_west + $column_east) / 2 }]] $iterm
}

# Feed of a group from a trunk point: repeaters at most 45 um apart along the wire to the root,
# first along the row channel, then across it. Unbuffered, the 100 um feeds came out 15 to 40 ps
# later on the routed wires than on the estimates that the padding goes by.
proc repeated_feed { block master name net x0 y0 x1 y1 } {
  set spacing [um 45.0]
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { int(ceil(double($length) / $spacing)) - 1 }]
  set cells {}
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { $length * $index / ($count + 1) }]
    if { $along <= abs($x1 - $x0) } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set rest [expr { $along - abs($x1 - $x0) }]
      set y [expr { $y0 + ($y1 > $y0 ? $rest : -$rest) }]
    }
    set repeater [place_cell $block $master ${name}_feed${index}_buffer $x $y]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_feed${index}_buffer_out]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend cells $repeater
  }
  return [list $net $cells]
}

# Root driver of each group at the middle of its sinks, in the row channel where the sinks are
# there, and its feed from the trunk: the centre for the row channel's groups, the channel buffer
# for the east region's
set feeds [dict create \
  intake clk_centre_buffer \
  channel clk_centre_buffer \
  link clk_centre_buffer \
  gates clk_channel_buffer \
  axi clk_channel_buffer \
  east clk_channel_buffer]
set root_names [dict create intake clk_intake_buffer channel clk_row_buffer link clk_link_buffer \
  gates clk_gates_buffer axi clk_axi_buffer east clk_top_buffer]
set leaf_nets {}
dict for {group iterms} $group_sinks {
  lassign [centroid $iterms] x y
  if { $group in {intake channel link} } {
    set y [expr { $channel_middle - $row_height / 2 }]
  }
  set name [dict get $root_names $group]
  set feeder [$block findInst [dict get $feeds $group]]
  lassign [$feeder getLocation] feed_x feed_y
  lassign [repeated_feed $block $trunk_master clk_$group $net_after([dict get $feeds $group]) \
    $feed_x $feed_y $x $y] feed repeaters
  lappend trunk_cells {*}$repeaters
  set root [place_cell $block $branch_master $name $x $y]
  [$root findITerm A] connect $feed
  set root_net [odb::dbNet_create $block ${name}_out]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $root_net
  }
  lappend trunk_cells $root
  if { $group ne "axi" } {
    lappend leaf_nets [$root_net getName]
  }
  puts [format "Clock group %s: %d sinks, root at (%.1f, %.1f) um" $group [llength $iterms] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Each register gate drives its registers through leaf drivers of its own, one for every 24
# registers or fewer, at the middle of their cluster, and is sized to drive them. The leaf drivers
# stay movable, since the narrow outline's new edge cells may land on those at the launcher. The tree builder
# grew three levels below a gate, 150 ps at SS behind its clock pin, which no branch of the top's
# tree could be early enough to make up for; one level takes about 70 ps.
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gate_index 0
set leaf_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_gates* $name] \
      || [string match *u_clock_divider* $name] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set registers [lsort -command { apply { { a b } {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr { $ax == $bx ? $ay - $by : $ax - $bx }
  } } } [lsearch -all -inline -not [$gated getITerms] [$inst findITerm GCLK]]]
  set clusters [expr { int(ceil([llength $registers] / 24.0)) }]
  set size [expr { int(ceil([llength $registers] / double($clusters))) }]
  $inst swapMaster $gate_master
  for { set cluster 0 } { $cluster < $clusters } { incr cluster } {
    set members [lrange $registers [expr { $cluster * $size }] [expr { ($cluster + 1) * $size - 1 }]]
    lassign [centroid $members] x y
    set leaf [place_cell $block $leaf_master clk_gate${gate_index}_leaf${cluster} $x $y]
    [$leaf findITerm A] connect $gated
    set leaf_net [odb::dbNet_create $block clk_gate${gate_index}_leaf${cluster}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaf_cells $leaf
  }
  incr gate_index
}
puts "Register gates with leaf drivers of their own: $gate_index"

# The divider's gated clock gets a tree of its own, which the leaf list must name. A register
# file's clock gate drives its one macro pin directly, sized for it in the floorplan hook, and its
# net gets no tree: the tree builder balances the gate's clock pin by the delay behind it.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *u_clock_divider* [$inst getName]] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The trunk's wires on twice the width and spacing. At the stock rule its coupling to the row
# channel's signal wires moved the centre net between 41 and 57 fF from one layout to the next.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [regexp {^clk(_\w+_(buffer|delay_\d)_out|_u_slice\d)?$} [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $trunk_cells $leaf_cells] { get_cells [$inst getName] }]
puts "Clock trunk: [llength $trunk_cells] buffers, leaf nets $leaf_nets"

set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable -repair_clock_nets -sink_clustering_size 32 \
  -sink_clustering_max_diameter 100 -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}]
