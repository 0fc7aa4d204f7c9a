# New routes for the nets of every cell that was added, resized or moved since the places were
# taken ({name {location master}}), global and then detailed, with the reports under a prefix, and
# up to two more rounds for the nets that the router leaves with violations

proc reroute_changed { places prefix } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name]
         && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "Nets routed again: [dict size $nets]"
  if { [dict size $nets] == 0 } {
    return
  }
  if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_LAYER_ADJUSTMENT)
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  set seed {}
  if { [env_var_exists_and_non_empty OR_SEED] } {
    set seed [list -or_seed $::env(OR_SEED)]
  }
  detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 64 -verbose 1 {*}$seed

  # Violations that the router leaves, for example a cut spacing between two vias of the changed
  # nets, go with the wires of every net that the report names, which are routed again from scratch
  for { set round 1 } { $round <= 2 } { incr round } {
    set report [open ${prefix}_drc.rpt]
    set text [read $report]
    close $report
    set named [lsort -unique [regexp -all -inline -- {net:\S+} $text]]
    if { ![llength $named] } {
      return
    }
    puts "Nets with violations left, routed again (round $round): [join $named { }]"
    global_route -start_incremental
    foreach source $named {
      set net [$block findNet [string range $source 4 end]]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file ${prefix}_congestion_$round.rpt
    detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 64 -verbose 1 {*}$seed
  }
}
