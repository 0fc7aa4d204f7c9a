# Every supply pin on its net, and each supply net a connected grid

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if { $floating > 0 } {
  utl::error FLW 721 "$floating supply pins are not connected."
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
  }
}
