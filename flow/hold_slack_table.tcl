# Worst hold path at the fast corner into each endpoint of a list, on the parasitics already set

# Timing object of an endpoint name: an instance pin, or an output port
proc endpoint_object { name } {
  if { [string first / $name] >= 0 } {
    return [get_pins -quiet $name]
  }
  return [get_ports -quiet $name]
}

# One line an endpoint: slack, data arrival and required time, the startpoint and its arrival, and
# the hold buffers on the path with the sum of their cell delays. Times are in ps.
proc write_hold_table { endpoints_file out_file view } {
  set names {}
  set list [open $endpoints_file]
  foreach line [split [read $list] "\n"] {
    if { [string trim $line] ne "" } {
      lappend names [string trim $line]
    }
  }
  close $list
  if { $names eq {} } {
    utl::error FLW 842 "No endpoint in $endpoints_file."
  }

  set out [open $out_file.part w]
  puts $out "view\t$view"
  set unconstrained 0
  foreach name $names {
    set object [endpoint_object $name]
    if { $object eq "" } {
      close $out
      utl::error FLW 843 "Endpoint $name is not in the design."
    }
    set path [find_timing_paths -path_delay min -corner fast -to $object]
    if { $path eq "" } {
      puts $out "unconstrained\t$name"
      incr unconstrained
      continue
    }
    set points [get_property $path points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set hold_cells 0
    set hold_delay 0.0
    set input_arrival ""
    foreach point $points {
      set pin [get_property $point pin]
      if { ![string match hold* [get_full_name $pin]] } {
        set input_arrival ""
        continue
      }
      if { [get_property $pin direction] eq "input" } {
        set input_arrival [get_property $point arrival]
      } elseif { $input_arrival ne "" } {
        set hold_delay [expr { $hold_delay + [get_property $point arrival] - $input_arrival }]
        incr hold_cells
        set input_arrival ""
      }
    }
    puts $out [format "path\t%s\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%d\t%.2f" $name \
      [get_property $path slack] [get_property $path arrival] [get_property $path required] \
      [get_full_name [get_property $path startpoint]] $start_arrival $hold_cells $hold_delay]
  }

  # Wire capacitance of every clock net, to set the views' clock wires side by side
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    with_output_to_variable text { report_net -digits 3 [get_nets [$net getName]] }
    if { ![regexp {Wire capacitance: ([\d.]+)(-([\d.]+))?} $text -> low - high] } {
      close $out
      utl::error FLW 844 "No wire capacitance in the report of clock net [$net getName]."
    }
    puts $out [format "clock_net\t%s\t%s" [$net getName] [expr { $high eq "" ? $low : $high }]]
  }
  puts $out "total\t[llength $names]\t$unconstrained"
  close $out
  file rename -force $out_file.part $out_file
  puts "Hold table of [llength $names] endpoints ($view): $out_file"
}
