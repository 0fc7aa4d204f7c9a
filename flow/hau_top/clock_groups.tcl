# Clock arrival of the top's sink groups at both corners against the plan's targets. Sourced after
# the tree's repair, so that a group off its target stops the flow before routing, and by
# flow/hau_top/report_clock_groups.tcl on any saved database.

source [file join [file dirname [info script]] clock_plan.tcl]

# Clock and late rising arrival of a clock pin in one scene, from report_arrival's min:max pair.
# Past the divider's gate both clocks arrive, and the divided one is the pin's clock.
proc group_pin_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((clk_[a-z]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock $late
  }
  foreach clock {clk_axi clk_core} {
    if { [dict exists $found $clock] } {
      return [list $clock [dict get $found $clock]]
    }
  }
  utl::error FLW 871 "No rising clock arrival at [get_full_name $pin] in scene $scene."
}

# Least, mean and greatest clock arrival of the slice's registers from its clock pin, and their
# count, from the routed slice's own report with the plan's offset for the slice in the top
proc slice_tree_latencies { } {
  set report [file join $::env(FLOW_SCRIPTS) .. build hau_slice final timing.txt]
  if { ![file exists $report] } {
    utl::error FLW 872 "No routed slice report at $report."
  }
  set text [read [set file [open $report]]]
  close $file
  set latencies {}
  foreach {scene corner} {slow ss fast ff} {
    if { ![regexp "\n$scene: (\[0-9\]+) registers (\[0-9.\]+) (\[0-9.\]+) (\[0-9.\]+)," $text -> count min mean max] } {
      utl::error FLW 873 "No $scene register latencies in $report."
    }
    set offset [dict get $::clock_plan slice_tree_offset $corner]
    dict set latencies $corner [list [expr { $min + $offset }] [expr { $mean + $offset }] [expr { $max + $offset }] $count]
  }
  return $latencies
}

# Register clock pins below a net, through the tree's buffers and inverters and through clock gates
proc group_register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|CKBUF)} $master] } {
      set pins [concat $pins [group_register_pins [[$inst findITerm Y] getNet]]]
    } elseif { [string match ICG* $master] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" && ![string match *u_clock_gates* [$inst getName]] } {
        set pins [concat $pins [group_register_pins $gated]]
      }
    } elseif { ![[$inst getMaster] isBlock] } {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

# Group of a sink: the plan's groups by name, then the rest of the core clock's registers by place
proc clock_group_of { inst channel_bottom channel_top east_left } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master eq "hau_slice" } {
    return slices
  }
  if { [string match ICG* $master] } {
    if { [string match *u_clock_divider* $name] } {
      return axi_gate
    }
    if { [string match *u_clock_gates* $name] } {
      return register_file_gates
    }
    return register_gates
  }
  if { [string match u_intake.* $name] } {
    return intake
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x < $east_left && $y > $channel_bottom && $y < $channel_top } {
    return channel
  }
  return east
}

# Mean arrival of the slices' registers in one scene: their clock pins plus the slice's own tree
proc slice_register_mean { scene } {
  set corner [expr { $scene eq "slow" ? "ss" : "ff" }]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == hau_slice" *] -filter "name == clk"]
  if { [llength $pins] != 4 } {
    utl::error FLW 876 "Four slice clock pins expected, found [llength $pins]."
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [lindex [group_pin_arrival $pin $scene] 1] }]
  }
  return [expr { $sum / 4 + [lindex [dict get [slice_tree_latencies] $corner] 1] }]
}

# Allowance of a group from the tree's estimate to the routed wires, where the wires are estimates
proc group_allowance { group corner wires } {
  global clock_plan
  if { $wires ne "placement" || ![dict exists $clock_plan allowance $group] } {
    return 0.0
  }
  return [dict get $clock_plan allowance $group $corner]
}

proc report_clock_groups { out_file wires } {
  global clock_plan
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set east_left [expr { [$die xMin] + round($::env(WEST_FRACTION) * [$die dx]) }]
  set channel_bottom ""
  set channel_top ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "hau_slice" } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] in {R0 MY} } {
      set channel_bottom [$box yMax]
    } else {
      set channel_top [$box yMin]
    }
  }

  # Sinks of each group: below each root driver of the tree, or by unit and place on a tree built
  # without them, and the clock pins of the gates and the slices
  set sinks [dict create]
  set roots {intake clk_intake_buffer channel clk_row_buffer link clk_link_buffer gates clk_gates_buffer \
    axi clk_axi_buffer east clk_top_buffer}
  set rooted [expr { [$block findInst clk_intake_buffer] ne "NULL" }]
  foreach {group root_name} $roots {
    set root [$block findInst $root_name]
    if { !$rooted || $root eq "NULL" } {
      continue
    }
    foreach pin [group_register_pins [[$root findITerm Y] getNet]] {
      set name $group
      if { $group eq "intake" && [string match *.port_* [get_name [$pin instance]]] } {
        set name skids
      }
      dict lappend sinks $name $pin
    }
  }
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if { [string match fakeregfile* $master] } {
      continue
    }
    if { $master ne "hau_slice" && ![string match ICG* $master] && ![string match *DFF* $master] \
        && ![string match SDF* $master] } {
      continue
    }
    set group [clock_group_of $inst $channel_bottom $channel_top $east_left]
    if { $rooted && $group ni {slices axi_gate register_file_gates register_gates} } {
      continue
    }
    if { $group eq "intake" && [string match *.port_* [$inst getName]] } {
      set group skids
    }
    dict lappend sinks $group $pin
  }
  set slice_tree [slice_tree_latencies]

  set out [open $out_file w]
  puts $out "Clock groups on $wires wires[expr { $wires eq "placement" ? ", each with its allowance to the routed wires, padded short of its target by the reserve" : "" }]"
  set failures {}
  foreach scene {slow fast} {
    set corner [expr { $scene eq "slow" ? "ss" : "ff" }]
    foreach group [dict keys $sinks] {
      foreach pin [dict get $sinks $group] {
        lassign [group_pin_arrival $pin $scene] clock late
        set name $group
        if { $clock eq "clk_axi" } {
          set name axi
        }
        lappend arrival($scene,$name) $late
      }
    }
    set groups [lsort -unique [lmap key [array names arrival $scene,*] { lindex [split $key ,] 1 }]]

    # On placement estimates, each group's arrivals as the routed wires are expected to give them
    foreach group $groups {
      set allowance [group_allowance $group $corner $wires]
      set arrival($scene,$group) [lmap value $arrival($scene,$group) { expr { $value + $allowance } }]
    }
    set own_registers {}
    foreach group $groups {
      if { $group ni {slices register_file_gates register_gates axi_gate axi} } {
        lappend own_registers {*}$arrival($scene,$group)
      }
    }

    # The top's own mean, the reference of the port budgets, and the mean of every register with
    # the slices' registers at their pin plus the slice's own latencies
    set own_mean [expr { [tcl::mathop::+ {*}$own_registers] / [llength $own_registers] }]
    lassign [dict get $slice_tree $corner] slice_min slice_mean slice_max slice_count
    set slice_pins $arrival($scene,slices)
    set slice_sum 0.0
    foreach pin_arrival $slice_pins {
      set slice_sum [expr { $slice_sum + $slice_count * ($pin_arrival + $slice_mean) }]
    }
    set all_count [expr { [llength $own_registers] + $slice_count * [llength $slice_pins] }]
    set all_mean [expr { ([tcl::mathop::+ {*}$own_registers] + $slice_sum) / $all_count }]
    set window_low [expr { [tcl::mathfunc::min {*}$slice_pins] + $slice_min }]
    set window_high [expr { [tcl::mathfunc::max {*}$slice_pins] + $slice_max }]
    set reference [expr { [tcl::mathop::+ {*}$slice_pins] / [llength $slice_pins] + $slice_mean }]
    set ::clock_group_means($scene) [list $own_mean $all_mean]
    puts $out [format "%s: mean of the top's registers %.1f ps, of all registers %.1f ps, slices' registers %.1f to %.1f ps, mean %.1f ps" \
      $scene $own_mean $all_mean $window_low $window_high $reference]
    puts $out [format "  %-20s %6s %8s %8s %8s %8s %8s" group sinks min mean max target "off"]
    set low $window_low
    set high $window_high
    foreach group $groups {
      set arrivals $arrival($scene,$group)
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set min [tcl::mathfunc::min {*}$arrivals]
      set max [tcl::mathfunc::max {*}$arrivals]
      set target -
      set off -
      if { [dict exists $clock_plan targets $group] } {
        lassign [dict get $clock_plan targets $group $corner] offset tolerance
        set target [format %.1f [expr { $reference + $offset }]]
        set off [format %.1f [expr { $mean - $target }]]

        # On the estimates a group may sit early by the reserve that the clock ECO pads on the
        # routed wires, but no later than on the routed wires
        set early_limit $tolerance
        if { $wires eq "placement" } {
          set early_limit [expr { $tolerance + [dict get $clock_plan routed_reserve] }]
        }
        if { ($off > $tolerance || -$off > $early_limit) && $wires ne "global" } {
          lappend failures [format "%s at %s: mean %.1f ps against %.1f +- %.1f ps" $group $scene $mean $target $tolerance]
        }
      }
      puts $out [format "  %-20s %6d %8.1f %8.1f %8.1f %8s %8s" $group [llength $arrivals] $min $mean $max $target $off]
      if { $group ni {slices axi_gate register_file_gates register_gates axi} } {
        set low [expr { min($low, $min) }]
        set high [expr { max($high, $max) }]
      }
    }
    set skids $arrival($scene,skids)
    set skid_mean [expr { [tcl::mathop::+ {*}$skids] / [llength $skids] }]
    set skew [expr { $high - $low }]
    set lead [expr { $own_mean - $skid_mean }]
    puts $out [format "  skids lead the top's mean by %.1f ps (at least %.1f ps) and the all-register mean by %.1f ps" \
      $lead [dict get $clock_plan skid_lead $corner] [expr { $all_mean - $skid_mean }]]
    if { $lead < [dict get $clock_plan skid_lead $corner] && $wires ne "global" } {
      lappend failures [format "skid lead at %s: %.1f ps" $scene $lead]
    }
    puts $out [format "  core registers, slices included: %.1f to %.1f ps, skew %.1f ps (bar %.1f ps)" \
      $low $high $skew [dict get $clock_plan skew_bar]]
    if { $skew > [dict get $clock_plan skew_bar] && $wires ne "global" } {
      lappend failures [format "skew at %s: %.1f ps" $scene $skew]
    }
  }
  foreach failure $failures {
    puts $out "FAIL: $failure"
  }
  if { [llength $failures] } {
    puts $out "FAIL"
  } else {
    puts $out "PASS"
  }
  close $out
  return $failures
}

# Hold of the core clock's inputs from the earlier of the two means at the fast corner: the top's
# own registers' mean, from which its sign-off times them, and all registers' mean, which the
# slices set and from which flat timing times them. The group report goes to out_file.
proc time_inputs_from_earlier_mean { out_file wires } {
  report_clock_groups $out_file $wires
  lassign $::clock_group_means(fast) own_mean all_mean
  set input_lead [expr { max(0.0, $own_mean - $all_mean) }]
  set core_inputs [get_ports -filter "direction == input" {cand* opreq_* opret_* ahit_* chit_* axi_phase rst_n scan_in*}]
  set_input_delay {*}[at_mean_arrival clk_core] -min [format %.1f [expr { -$input_lead }]] $core_inputs
  puts [format "Core inputs' hold timed %.1f ps early: top's mean %.1f ps, all registers' %.1f ps at FF" \
    $input_lead $own_mean $all_mean]
}
