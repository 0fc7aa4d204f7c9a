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
set total [sta::total_negative_slack_cmd max]
set summary [open $out/timing.txt w]
puts $summary [format "setup at the slow corner: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]

# Worst paths by kind, with their depth in cells
proc list_paths { summary title ends } {
  puts $summary "\n$title\nslack_ps levels start end"
  foreach end $ends {
    set levels 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential] } {
        incr levels
      }
    }
    puts $summary [format "%8.1f %3d %s %s" [get_property $end slack] $levels \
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
