# Scan chains stitched by location: balanced chains, each a serpentine through a column of flops

# Spare cells first, so that their flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc buffer_master { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The net that feeds a chain: the scan input's own net, or the output of its port buffer
proc chain_head { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 741 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [buffer_master [[lindex $loads 0] getInst]] } {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  return $net
}

# The pin that the last flop of a chain must drive: the scan output itself, or the input of
# the buffers in front of it
proc chain_tail { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 742 "Scan port $name is missing."
  }
  set load $bterm
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" || ![buffer_master [$driver getInst]] } {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return [list $load $net]
}

# Scan flops by column, in equal shares
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set band [expr { round(2.16 * $dbu) }]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]

  # Serpentine towards the edge of the chain's scan output, one band of rows at a time, so that
  # each chain ends near it
  set direction -increasing
  set output [$block findBTerm scan_out\[$chain\]]
  if { $output ne "NULL" } {
    lassign [$output getFirstPinLocation] found output_x output_y
    set die [$block getDieArea]
    if { $found && $output_y < ([$die yMin] + [$die yMax]) / 2 } {
      set direction -decreasing
    }
  }
  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $direction $ordered]

  set net [chain_head $block scan_in\[$chain\]]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The old driver of the scan output, a tie cell, goes once it drives nothing
  lassign [chain_tail $block scan_out\[$chain\]] load old_net
  $load disconnect
  $load connect $net
  if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [regexp {^TIE} [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  puts $report "chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report
puts "Scan chains: $chains over $total flops"

# The register files' clock gates go beside their pins in the same hook
source [file join [file dirname [info script]] place_clock_gates.tcl]
