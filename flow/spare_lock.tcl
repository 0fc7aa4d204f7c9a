# Spare cells held where legalization put them, so that no later repair or legalization moves one,
# and their places listed for the spare cell report

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/spare_cells.tsv w]
puts $report "instance\tmaster\tx\ty\torient"
set count 0
foreach inst [$block getInsts] {
  if { [string match spare_c* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $report "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
    incr count
  }
}
close $report
puts "Spare cells held: $count"
