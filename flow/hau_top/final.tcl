# Final database of the top

# The platform gives M8 and M9 no resistance, which stops the supply drop analysis on the top's
# mesh, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A port whose name another net holds gets its own net under that name. Stitching moved each scan
# output onto its chain and left the tie net that had fed it, and still feeds the AXI responses,
# under the port's name, so a reader of the DEF would join the two.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set own [$bterm getNet]
  set other [$block findNet $name]
  if { $own eq "NULL" || $other eq "NULL" || $own eq $other } {
    continue
  }
  regsub -all {\W} $name _ stem
  $other rename tie_$stem
  puts "Net [$own getName] of port $name renamed, and the net that held the name is now tie_$stem"
  $own rename $name
}
