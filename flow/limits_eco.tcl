# Drivers of the nets that the routed repair left over a transition limit get a larger cell of their
# own family, and the nets that this moves are routed again; then the fillers

set routed_database 5_2_repair.odb
source $::env(FLOW_SCRIPTS)/load_routed.tcl
extract_parasitics -for_timing {*}$extraction

# Families by drive strength, weakest first. A hold buffer that has to drive a long wire becomes a
# buffer.
set families {
  {HB1xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  {SDFLx1 SDFLx2 SDFLx3 SDFLx4}
}

proc violations { } {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match "*VIOLATED*" $line] } {
      utl::error FLW 791 "Unread line of the slew report: $line"
    }
  }
  return $pins
}

proc driver_of { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    return ""
  }
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    if { ![get_property $candidate is_hierarchical] } {
      return $candidate
    }
  }
  return ""
}

proc next_cell { lib_cell } {
  if { ![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $lib_cell -> size vt] } {
    return ""
  }
  foreach family $::families {
    set at [lsearch -exact $family $size]
    if { $at >= 0 && $at + 1 < [llength $family] } {
      return [lindex $family [expr { $at + 1 }]]_ASAP7_75t_$vt
    }
  }
  return ""
}

# One larger size at a time, at most six passes, so that a driver's own input edge is seen too,
# then legal places and new routes for the nets of every cell that changed or moved. A re-routed
# net can come out longer than its estimate: on release 1.2's first top a resized driver's net
# took 114 um of new route and its load's edge went from 237 to 289 ps. So the limits are taken
# again on the new wires, for at most three rounds, and a pin still over one stops the stage.
source $::env(FLOW_SCRIPTS)/reroute_changed.tcl
set block [ord::get_db_block]
set resized 0
for { set round 1 } { $round <= 3 } { incr round } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set left {}
  for { set pass 1 } { $pass <= 6 } { incr pass } {
    set pins [violations]
    puts "Round $round, pass $pass: [llength $pins] pins over a transition limit"
    if { $pins eq {} } {
      break
    }
    set changed 0
    set left {}
    foreach name $pins {
      set driver [driver_of $name]
      if { $driver eq "" || [get_property $driver is_port] } {
        lappend left $name
        continue
      }
      set inst [get_property $driver instance]
      set cell [get_property [get_lib_cells -of_objects $inst] name]
      set larger [next_cell $cell]
      if { $larger eq "" } {
        lappend left $name
        continue
      }
      replace_cell $inst $larger
      puts "  [get_full_name $inst]: $cell to $larger for $name"
      incr changed
      incr resized
    }
    if { $changed == 0 } {
      break
    }
  }
  puts "Drivers made larger: $resized; pins left over a limit: [llength [violations]] [lsort -unique $left]"

  detailed_placement
  check_placement -verbose
  reroute_changed $places $::env(REPORTS_DIR)/limits_eco
  extract_parasitics -for_timing {*}$extraction
  if { [violations] eq {} } {
    break
  }
}
set over [violations]
if { $over ne {} } {
  utl::error FLW 792 "Pins over a transition limit after the re-routes: [join $over { }]"
}

extract_parasitics -for_timing {*}$extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/5_2_eco.odb

# Fillers, as the flow's own fill step lays them, under that step's database name
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
