# Setup timing at the slow corner after placement, the worst paths by logic depth, and the
# placed database as DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(LAYOUT_OUT)
file mkdir $out

estimate_parasitics -placement

# Summary
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -corner slow]
set worst [get_property [lindex $ends 0] slack]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $out/timing.txt w]
puts $summary [format "setup at the slow corner: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]

# Worst paths by kind, with their depth in cells and their wire length (driver to load, Manhattan)
proc pin_xy { pin } {
  if { [get_property $pin is_port] } {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  return [list $x $y]
}
proc list_paths { summary title ends } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $summary "\n$title\nslack_ps levels wire_um start end"
  foreach end $ends {
    set levels 0
    set wire 0
    set driver ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set direction [get_property $pin direction]
      if { [get_property $pin is_port] } {
        set drives [expr { $direction eq "input" }]
      } else {
        set drives [expr { $direction eq "output" }]
      }
      if { $drives } {
        set driver $pin
        if { ![get_property $pin is_port] && ![get_property [get_cells -of_objects $pin] is_sequential] } {
          incr levels
        }
      } elseif { $driver ne "" } {
        lassign [pin_xy $driver] x0 y0
        lassign [pin_xy $pin] x1 y1
        set wire [expr { $wire + abs($x1 - $x0) + abs($y1 - $y0) }]
        set driver ""
      }
    }
    puts $summary [format "%8.1f %3d %7.1f %s %s" [get_property $end slack] $levels [expr { $wire / double($dbu) }] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

set registers [all_registers]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
list_paths $summary "Register to register" [find_timing_paths -path_delay max -corner slow \
  -from $registers -to $registers -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
list_paths $summary "From inputs" [find_timing_paths -path_delay max -corner slow \
  -from $inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
list_paths $summary "To outputs" [find_timing_paths -path_delay max -corner slow \
  -to $outputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_design_area > $out/area.txt

# Placed views, for the checks that read DEF and for equivalence (taps carry no logic)
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v
close [open $::env(LAYOUT_MARK) w]
