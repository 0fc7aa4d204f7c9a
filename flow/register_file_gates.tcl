# The clock gates that drive a register file's clock pin, for the floorplan and placement hooks

# Pairs of gate and macro clock pin. A gate that drives a macro pin must drive nothing else, as the
# register-file wrappers are written, or the flow stops.
proc register_file_gates { block } {
  set pairs {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    set gated [$output getNet]
    if { $gated eq "NULL" } {
      continue
    }
    set macro_pins {}
    set other_sinks 0
    foreach iterm [$gated getITerms] {
      if { $iterm eq $output } {
        continue
      }
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend macro_pins $iterm
      } else {
        incr other_sinks
      }
    }
    if { $macro_pins eq {} } {
      continue
    }
    if { [llength $macro_pins] != 1 || $other_sinks != 0 } {
      utl::error FLW 842 "[$inst getName] drives [llength $macro_pins] macro pins and $other_sinks other sinks."
    }
    lappend pairs [list $inst [lindex $macro_pins 0]]
  }
  return $pairs
}
