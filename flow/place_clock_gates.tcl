# Register-file clock gates beside their pins
#
# Each gate that drives a register file's clock pin goes next to that pin, just outside the soft
# keep-out in front of the macro's pin edge (MACRO_PIN_HALO_UM), at the pin's height. Global
# placement left some as far as 19 um away, which put 53 ps of edge at the pin on estimates. Sourced
# after global placement, before the rows are legalized.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_PIN_HALO_UM) * $dbu) }]
set gap [expr { round(0.216 * $dbu) }]

source [file join [file dirname [info script]] register_file_gates.tcl]
set moved 0
foreach pair [register_file_gates $block] {
  lassign $pair inst pin
  lassign [$pin getAvgXY] found pin_x pin_y
  if { !$found } {
    utl::error FLW 861 "The clock pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape."
  }
  set box [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  # The macro edge nearest the pin is its pin edge
  set sides [list \
    [list [expr { $pin_x - [$box xMin] }] west] [list [expr { [$box xMax] - $pin_x }] east] \
    [list [expr { $pin_y - [$box yMin] }] south] [list [expr { [$box yMax] - $pin_y }] north]]
  set side [lindex [lsort -integer -index 0 $sides] 0 1]
  switch $side {
    west  { set x [expr { [$box xMin] - $halo - $gap - $width }]; set y [expr { $pin_y - $height / 2 }] }
    east  { set x [expr { [$box xMax] + $halo + $gap }]; set y [expr { $pin_y - $height / 2 }] }
    south { set x [expr { $pin_x - $width / 2 }]; set y [expr { [$box yMin] - $halo - $gap - $height }] }
    north { set x [expr { $pin_x - $width / 2 }]; set y [expr { [$box yMax] + $halo + $gap }] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Register-file clock gates put beside their pins: $moved"
