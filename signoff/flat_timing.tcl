# Flat timing of hau_top with its four routed slices, at one corner and in one mode

foreach variable {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST
                  FLAT_SLICE_SPEF FLAT_SDC FLAT_REPORT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "flat timing: $variable is not set"
  }
}
foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  if { ![file exists $::env($variable)] } {
    error "flat timing: $::env($variable) is missing"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Libraries of the corner, without the slice's own timing views
foreach file $::env([string toupper $corner]_LIB_FILES) {
  if { [string match *hau_slice* [file tail $file]] } {
    continue
  }
  read_liberty $file
}

# Netlists and parasitics
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hau_top
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == hau_slice" *]
if { [llength $slices] != 4 } {
  error "flat timing: expected four instances of hau_slice, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
set failures {}
puts $report "Flat timing of hau_top, mode $mode, corner $corner"
puts $report "Slices: [lmap slice $slices { get_full_name $slice }]"
puts $report ""

# Setup and hold
foreach {check kind} {max setup min hold} {
  set slack ""
  foreach path [find_timing_paths -path_delay $check] {
    set path_slack [get_property $path slack]
    if { $slack eq "" || $path_slack < $slack } {
      set slack $path_slack
    }
  }
  if { $slack eq "" } {
    error "flat timing: no $kind path found"
  }
  set failing [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  puts $report [format "%s: worst slack %.1f ps, %d endpoints below 0" $kind $slack $failing]
  if { $slack < 0 } {
    lappend failures [format "%s slack %.1f ps" $kind $slack]
  }
}
puts $report ""

# Clock arrival at every edge-triggered sink, flops and register files, of each functional clock.
# The core clock also passes the divider's gate, so registers that the AXI clock reaches count as
# its sinks alone. Insertion is the latest late arrival, and skew the spread of the late arrivals
# over the slices and the top together.
array set insertion_limit {clk_core 595 clk_axi 715}
set skew_limit 100
proc clock_names { pin } {
  return [lmap found [get_property $pin clocks] { get_name $found }]
}
if { $mode eq "func" } {
  foreach clock {clk_core clk_axi} {
    set candidates [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if { [sta::is_clock $pin] && $clock in [clock_names $pin] } {
          lappend candidates $pin
        }
      }
    }
    set sinks {}
    foreach pin $candidates {
      if { $clock eq "clk_axi" || "clk_axi" ni [clock_names $pin] } {
        lappend sinks $pin
      }
    }
    if { [llength $sinks] == 0 } {
      error "flat timing: $clock reaches no register"
    }
    array unset group_min
    array unset group_max
    set earliest ""
    set latest ""
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "" } {
        error "flat timing: no clock arrival at [get_full_name $pin]"
      }
      set name [get_full_name $pin]
      set group top
      regexp {^(u_slice[0-9]+)/} $name -> group
      if { ![info exists group_min($group)] || $arrival < $group_min($group) } {
        set group_min($group) $arrival
      }
      if { ![info exists group_max($group)] || $arrival > $group_max($group) } {
        set group_max($group) $arrival
      }
      if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
        set earliest [list $arrival $name]
      }
      if { $latest eq "" || $arrival > [lindex $latest 0] } {
        set latest [list $arrival $name]
      }
    }
    set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
    puts $report [format "%s: %d sinks, insertion %.1f ps at %s (at most %d), skew %.1f ps (at most %d)" \
      $clock [llength $sinks] [lindex $latest 0] [lindex $latest 1] $insertion_limit($clock) $skew \
      $skew_limit]
    puts $report [format "  earliest %.1f ps at %s" {*}$earliest]
    foreach group [lsort [array names group_min]] {
      puts $report [format "  %-8s %.1f to %.1f ps" $group $group_min($group) $group_max($group)]
    }
    if { [lindex $latest 0] > $insertion_limit($clock) } {
      lappend failures [format "%s insertion %.1f ps" $clock [lindex $latest 0]]
    }
    if { $skew > $skew_limit } {
      lappend failures [format "%s skew %.1f ps" $clock $skew]
    }
  }
  puts $report ""

  # Each register file's clock pins, behind their own gates: arrival against the core clock's sink
  # window above, and slew against the sign-off's 60 ps clock slew bar
  set clock_slew_limit 60
  set macro_pins 0
  puts $report "register-file clock pins: arrival, slew (at most $clock_slew_limit ps)"
  foreach inst [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] { get_full_name $cell }]] {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
      if { ![sta::is_clock $pin] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if { $arrival eq "" || $slew eq "" } {
        error "flat timing: no clock arrival or slew at [get_full_name $pin]"
      }
      puts $report [format "  %-56s %7.1f ps %6.1f ps" [get_full_name $pin] $arrival $slew]
      if { $slew > $clock_slew_limit } {
        lappend failures [format "%s clock slew %.1f ps" [get_full_name $pin] $slew]
      }
      incr macro_pins
    }
  }
  if { $macro_pins != 40 } {
    lappend failures "$macro_pins register-file clock pins found, not 40"
  }
  puts $report ""
}

# Scan enable at every SE pin in the shift mode, scan flops and clock gates of the top and the
# slices. Arrivals count from the clk_scan edge at the port clk, so they hold the reference
# register's clock arrival and the port's input delay, which the port line gives.
if { $mode eq "shift" } {
  set enable [get_ports scan_en]
  array unset port_arrival
  set enable_slacks {}
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -from $enable -path_delay $check -group_path_count 1]
    if { [llength $paths] == 0 } {
      error "flat timing: no $kind path from scan_en"
    }
    set path [lindex $paths 0]
    set port_arrival($check) [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    lappend enable_slacks [format "scan_en %s: worst slack %.1f ps at %s" $kind $slack \
      [get_full_name [get_property $path endpoint]]]
    if { $slack < 0 } {
      lappend failures [format "scan_en %s slack %.1f ps" $kind $slack]
    }
  }

  # Arrivals are read after the paths above, which time the whole design. Read before that, a pin
  # below the reference register's level has no arrival yet.
  set enable_pins [get_pins -hierarchical -filter "direction == input" */SE]
  if { [llength $enable_pins] == 0 } {
    error "flat timing: no SE pin found"
  }
  set latest ""
  set earliest ""
  set unreached {}
  foreach pin $enable_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6 } {
      lappend unreached [get_full_name $pin]
      continue
    }
    set late [expr { max($late, [get_property $pin arrival_max_fall]) }]
    set early [expr { min($early, [get_property $pin arrival_min_fall]) }]
    if { $latest eq "" || $late > [lindex $latest 0] } {
      set latest [list $late [get_full_name $pin]]
    }
    if { $earliest eq "" || $early < [lindex $earliest 0] } {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  puts $report [format "scan_en: %d SE pins, port arrival %.1f ps late and %.1f ps early" \
    [llength $enable_pins] $port_arrival(max) $port_arrival(min)]
  if { $latest ne "" } {
    puts $report [format "scan_en latest arrival %.1f ps (%.1f ps from the port) at %s" \
      [lindex $latest 0] [expr { [lindex $latest 0] - $port_arrival(max) }] [lindex $latest 1]]
    puts $report [format "scan_en earliest arrival %.1f ps (%.1f ps from the port) at %s" \
      [lindex $earliest 0] [expr { [lindex $earliest 0] - $port_arrival(min) }] [lindex $earliest 1]]
  }
  if { [llength $unreached] } {
    puts $report "scan_en: no arrival at [llength $unreached] SE pins, first [lindex $unreached 0]"
    lappend failures "[llength $unreached] SE pins without a scan_en arrival"
  }
  puts $report [join $enable_slacks \n]
  puts $report ""
  foreach check {max min} {
    with_output_to_variable text {
      report_checks -from $enable -path_delay $check -format full_clock_expanded -fields {slew cap} \
        -digits 1
    }
    puts $report $text
  }
}

# Worst paths
foreach check {max min} {
  with_output_to_variable text {
    report_checks -path_delay $check -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  }
  puts $report $text
}

if { $failures eq {} } {
  puts $report "PASS"
} else {
  puts $report "FAIL: [join $failures {, }]"
}
close $report
if { $failures ne {} } {
  error "flat timing, $mode at $corner: [join $failures {, }]"
}
