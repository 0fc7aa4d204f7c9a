# Feed of each sink group padded with buffers until the group's mean arrival at the slow corner is
# within half a buffer of the plan's target. A buffer goes in just ahead of the group's root
# driver, beside it, and the arrivals are taken again on placement estimates after each one. The
# root driver keeps its size: a smaller one lands its tree's first, longest net later on the
# routed wires than the estimates foretell (35 ps at the intake's BUFx8).

source [file join [file dirname [info script]] clock_groups.tcl]

proc group_mean_arrival { pins scene } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [lindex [group_pin_arrival $pin $scene] 1] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc pad_clock_groups { wires } {
  global clock_plan
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set added {}
  foreach {group root_name} {east clk_top_buffer intake clk_intake_buffer channel clk_row_buffer \
      link clk_link_buffer gates clk_gates_buffer axi clk_axi_buffer} {
    set root [$block findInst $root_name]
    if { $root eq "NULL" } {
      continue
    }
    set pins [group_register_pins [[$root findITerm Y] getNet]]
    if { ![llength $pins] } {
      utl::error FLW 874 "Clock group $group has no registers below $root_name."
    }
    set stride [expr { max(1, [llength $pins] / 300) }]
    set sample {}
    for { set index 0 } { $index < [llength $pins] } { incr index $stride } {
      lappend sample [lindex $pins $index]
    }
    lassign [dict get $clock_plan targets $group ss] offset tolerance
    set target [expr { [slice_register_mean slow] + [group_allowance slices ss $wires] + $offset \
      - [group_allowance $group ss $wires] }]
    if { $wires eq "placement" } {
      set target [expr { $target - [dict get $clock_plan routed_reserve] }]
    }
    set count 0
    set index 0
    set step [dict get $clock_plan pad_step]
    while { 1 } {
      set mean [group_mean_arrival $sample slow]
      if { $mean >= $target - $step / 2 || $count >= [dict get $clock_plan pad_limit] } {
        break
      }
      while { [$block findInst clk_${group}_delay_$index] ne "NULL" } {
        incr index
      }
      set pad_name clk_${group}_delay_$index
      lassign [$root getLocation] x y
      set pad [odb::dbInst_create $block $master $pad_name]
      $pad setLocation [expr { $x - ($index + 1) * [$master getWidth] }] $y
      $pad setPlacementStatus PLACED
      set feed [[$root findITerm A] getNet]
      $root setDoNotTouch 0
      [$root findITerm A] disconnect
      [$pad findITerm A] connect $feed
      set padded [odb::dbNet_create $block ${pad_name}_out]
      $padded setSigType CLOCK
      [$pad findITerm Y] connect $padded
      [$root findITerm A] connect $padded
      $root setDoNotTouch 1
      lappend added $pad
      incr count
      if { $wires eq "placement" } {
        estimate_parasitics -placement
      } else {
        extract_parasitics -for_timing {*}$::extraction
      }
    }

    puts [format "Clock group %s: %d registers, %d buffers of padding, mean %.1f ps at SS against %.1f ps" \
      $group [llength $pins] $count $mean $target]
  }
  return $added
}
