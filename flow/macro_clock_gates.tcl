# Register-file clock gates sized for their macro pin
#
# Every register file's write and read clock comes through a clock gate of its own, written in the
# RTL as hau_clock_gate, whose ICGx1 drives the 25 fF macro clock pin in about 160 ps with a 330 ps
# edge at the slow corner. The tree builder leaves a net of one sink alone, so the gate is sized
# here to a cell of the same function: ICGx8DC_ASAP7_75t_L drives the pin in about 30 ps with a
# 40 ps edge at the slow corner (the platform's Liberty, GCLK into 23 fF), inside the 60 ps clock
# slew bar. The tree builder counts that delay when it balances the gate's clock pin against the
# registers. The gate's net is kept from the tree builder, which would otherwise buffer the pin
# and size the gate down for the buffer's load. Sourced from the floorplan hook, before placement, so that every later stage times
# the final cell.

set block [ord::get_db_block]
set sized_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if { $sized_master eq "NULL" } {
  utl::error FLW 741 "ICGx8DC_ASAP7_75t_L is not in the libraries."
}

set sized 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set macro_pins 0
  set other_sinks 0
  foreach iterm [$gated getITerms] {
    if { $iterm eq [$inst findITerm GCLK] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr macro_pins
    } else {
      incr other_sinks
    }
  }
  if { $macro_pins == 0 } {
    continue
  }
  # A gate that drives a macro pin drives nothing else, as the register-file wrappers are written
  if { $macro_pins != 1 || $other_sinks != 0 } {
    utl::error FLW 742 "[$inst getName] drives $macro_pins macro pins and $other_sinks other sinks."
  }
  if { ![$inst swapMaster $sized_master] } {
    utl::error FLW 743 "[$inst getName] could not take [$sized_master getName]."
  }
  # The tree builder may not buffer the gate's one-pin net, so the gate drives its pin itself
  $gated setDoNotTouch 1
  incr sized
}
puts "Register-file clock gates sized: $sized"
