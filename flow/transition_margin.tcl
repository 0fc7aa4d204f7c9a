# Repairs on the routed database aim 5% under each data transition limit of the constraints, since
# sign-off's extraction reads a little more (250.1 ps on a slice pin that the flow had at 250)
set constraints [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set margins 0
foreach line [split [read $constraints] "\n"] {
  if { [regexp {^set_max_transition -data_path ([\d.]+) (\[get_clocks \{[^\}]+\}\])$} $line -> limit clocks] } {
    set_max_transition -data_path [expr { 0.95 * $limit }] [subst $clocks]
    incr margins
  }
}
close $constraints
if { $margins == 0 } {
  utl::error FLW 792 "No data transition limit found in 5_1_grt.sdc."
}
