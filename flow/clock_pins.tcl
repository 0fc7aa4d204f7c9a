# Clock of the register files: each macro clock pin's arrival and slew at both corners, next to
# the window of all the clock's sinks, and where the gate in front of the pin stands. Sourced at
# the end of each level's tree hook, so that a pin outside the clock slew bar stops the flow
# before routing, and by flow/report_clock_pins.tcl on any saved database.

# Late rising arrival of a pin in one scene, from report_arrival's min:max pair
proc clock_pin_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 851 "No rising clk_core arrival at [get_full_name $pin] in scene $scene."
  }
  return $late
}

# Greatest rising or falling slew of a pin in one scene, from report_slews
proc clock_pin_slew { pin scene } {
  with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
  if { ![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max] } {
    utl::error FLW 854 "No slew at [get_full_name $pin] in scene $scene."
  }
  return [expr { max($rise_max, $fall_max) }]
}

# Window of all the clock's sinks in one scene, from report_clock_latency
proc clock_sink_window { scene } {
  with_output_to_variable text { report_clock_latency -scene $scene -clock clk_core -digits 3 }
  if { ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late] } {
    utl::error FLW 852 "No clk_core latency in scene $scene."
  }
  return [list $early $late]
}

proc report_register_file_clocks { out_file } {
  # The sign-off's clock slew bar, in ps
  set slew_bar 60.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $out_file w]
  set failures {}
  foreach scene {slow fast} {
    lassign [clock_sink_window $scene] early late
    puts $out [format "%s: clk_core sinks %.1f to %.1f ps" $scene $early $late]
  }
  puts $out [format "%-44s %9s %9s %9s %9s  %s" pin "SS ps" "FF ps" "SS slew" "FF slew" "gate, then cells to the pin (distance from the pin)"]
  set pins 0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { ![sta::is_clock $pin] } {
        continue
      }
      set name [get_full_name $pin]
      set slow [clock_pin_arrival $pin slow]
      set fast [clock_pin_arrival $pin fast]
      set slow_slew [clock_pin_slew $pin slow]
      set fast_slew [clock_pin_slew $pin fast]
      # The gate in front of the pin, through any tree cells between them, and its distance
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found pin_x pin_y
      set gate "no gate"
      set between {}
      set net [$db_pin getNet]
      while { $net ne "NULL" } {
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver $other
          }
        }
        if { $driver eq "" } {
          break
        }
        set master [[[$driver getInst] getMaster] getName]
        lassign [[$driver getInst] getLocation] gate_x gate_y
        set distance [expr { (abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu) }]
        if { [string match ICG* $master] } {
          set gate [format "%s at %.1f um" $master $distance]
          break
        }
        if { ![regexp {^(BUF|INV|CKINV)} $master] || [llength $between] == 3 } {
          break
        }
        lappend between [format "%s at %.1f um" $master $distance]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if { $between ne {} } {
        append gate ", then [join [lreverse $between] {, }]"
      }
      puts $out [format "%-44s %9.1f %9.1f %9.1f %9.1f  %s" $name $slow $fast $slow_slew $fast_slew $gate]
      if { $slow_slew > $slew_bar || $fast_slew > $slew_bar } {
        lappend failures [format "%s slew %.1f ps" $name [expr { max($slow_slew, $fast_slew) }]]
      }
      incr pins
    }
  }
  if { $pins == 0 } {
    lappend failures "no register-file clock pin found"
  }
  if { $failures eq {} } {
    puts $out "PASS: $pins register-file clock pins within the $slew_bar ps clock slew bar"
  } else {
    puts $out "FAIL: [join $failures {, }]"
  }
  close $out
  set text [exec cat $out_file]
  puts $text
  if { $failures ne {} } {
    utl::error FLW 853 "Register-file clocks: [join $failures {, }]"
  }
}
