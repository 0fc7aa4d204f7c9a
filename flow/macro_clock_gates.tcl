# Register-file clock gates sized for their macro pin
#
# Every register file's write and read clock comes through a clock gate of its own, written in the
# RTL as hau_clock_gate, whose ICGx1 drives the 25 fF macro clock pin in about 160 ps with a 330 ps
# edge at the slow corner. The tree builder leaves a net of one sink alone, so the gate is sized
# here to a cell of the same function: ICGx8DC_ASAP7_75t_L drives the pin in about 30 ps with a
# 40 ps edge at the slow corner (the platform's Liberty, GCLK into 23 fF), inside the 60 ps clock
# slew bar. The tree builder counts that delay when it balances the gate's clock pin against the
# registers. The gate's net is kept from the tree builder, which would otherwise buffer the pin and
# size the gate down for the buffer's load. Sourced from the floorplan hook, before placement, so
# that every later stage times the final cell.

set block [ord::get_db_block]
set sized_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if { $sized_master eq "NULL" } {
  utl::error FLW 841 "ICGx8DC_ASAP7_75t_L is not in the libraries."
}

source [file join [file dirname [info script]] register_file_gates.tcl]
set sized 0
foreach pair [register_file_gates $block] {
  lassign $pair inst pin
  if { ![$inst swapMaster $sized_master] } {
    utl::error FLW 843 "[$inst getName] could not take [$sized_master getName]."
  }
  # The tree builder may not buffer the gate's one-pin net, so the gate drives its pin itself
  [[$inst findITerm GCLK] getNet] setDoNotTouch 1
  incr sized
}
puts "Register-file clock gates sized: $sized"
