# The narrow grid less its longest VDD strap on M7 (the west-most of equal length), which the grid
# comparison must name

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getWireShapeType] ne "STRIPE" } {
      continue
    }
    if { $strap eq "" || [$box dy] > [$strap dy] || ([$box dy] == [$strap dy] && [$box xMin] < [$strap xMin]) } {
      set strap $box
    }
  }
}
if { $strap eq "" } {
  utl::error FLW 839 "$::env(GOOD_ODB) has no VDD strap on M7."
}

puts [format "removed: VDD M7 (%.3f %.3f) to (%.3f %.3f) um" [expr { [$strap xMin] / $dbu }] \
  [expr { [$strap yMin] / $dbu }] [expr { [$strap xMax] / $dbu }] [expr { [$strap yMax] / $dbu }]]
odb::dbSBox_destroy $strap
write_db $::env(BAD_ODB)
