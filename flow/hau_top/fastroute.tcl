# Global routing layers and capacity of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the slices and the row channel, M6 and M7 carry long straight wires with no cell pins below
# them, so the router can fill nearly all their tracks there. The east region keeps the usual
# reserve on them for the vias of its dense logic.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The east region starts at WEST_FRACTION of the base's die width. On the narrow outline, whose die
# lacks the east strip, EAST_STRIP_UM gives the strip back so that the region starts where the
# base had it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip 0
if { [env_var_exists_and_non_empty EAST_STRIP_UM] } {
  set strip [expr { round($::env(EAST_STRIP_UM) * $dbu) }]
}
set east_left [expr { [$die xMin] / double($dbu) + $::env(WEST_FRACTION) * ([$die dx] + $strip) / double($dbu) }]
set east_region [list $east_left [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
foreach layer {M6 M7} {
  set_global_routing_region_adjustment $east_region -layer $layer -adjustment 0.25
}
