# Every port's net takes the port's name. Stitching moved each scan output onto its chain and left
# the tie net that had fed it under the port's name, and a reader of the DEF would join the two.

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set own [$bterm getNet]
  set other [$block findNet $name]
  if { $own eq "NULL" || $own eq $other } {
    continue
  }
  if { $other ne "NULL" } {
    regsub -all {\W} $name _ stem
    $other rename net_$stem
  }
  puts "Net [$own getName] of port $name renamed"
  $own rename $name
}
