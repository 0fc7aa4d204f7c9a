# Global route of the top with its clock trunk on M6 and M7 and routed first (set_net_routing is
# laypnr's own)

# In the crowded east half of the row channel the trunk's wires went round: 187 um of wire for the
# 76 um from clk_channel_buffer to clk_top_buffer. That put the top's registers about 100 ps behind
# the slices, past the skew limit, and hold on the slices' paths into them failed by up to 95 ps.
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![regexp {^clk(_\w+_(buffer|delay_\d)_out|_u_slice\d)?$} $name] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set_net_routing -layers M6-M7 -max_length [expr { 1.2 * $span + 10.0 }] [get_nets $name]
  incr trunk
}
puts "Clock trunk nets on M6 and M7, routed first: $trunk"
