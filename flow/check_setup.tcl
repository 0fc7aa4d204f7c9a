# Checks that stop the flow after placement: constraints, legality and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set failures {}

# Every name in the constraints matches an object. The synthesized copy is read again because
# the flow's own copy was written back by the timer, which drops what matched nothing.
utl::redirectStringBegin
set read_failed [catch { read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc } message]
set warnings [utl::redirectStringEnd]
if { $read_failed } {
  lappend failures "constraints: $message"
}
foreach line [split $warnings "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "constraints: $line"
  }
}

# Clocks, delays and endpoints all constrained
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup [utl::redirectStringEnd]
# STA-1122 is left out: the kit's fast XOR views carry one timing group more than the slow
# ones, which the timer passes by. It concerns the libraries, not this design.
foreach line [split $setup "\n"] {
  if { [string trim $line] ne "" && ![string match {*STA-1122*} $line] } {
    lappend failures "check_setup: $line"
  }
}

# Legal placement
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}

# Macros placed, fixed, on the manufacturing grid and in an orientation their LEF allows
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macros: $name lies off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if { [$master getSymmetryX] } { lappend allowed MX }
  if { [$master getSymmetryY] } { lappend allowed MY }
  if { [$master getSymmetryX] && [$master getSymmetryY] } { lappend allowed R180 }
  if { $orient ni $allowed } {
    lappend failures "macros: $name is placed $orient, its LEF allows $allowed"
  }
}

# Supplies connected on every cell and grids whole
if { [catch { source $::env(FLOW_SCRIPTS)/check_supply.tcl } message] } {
  lappend failures "supplies: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { $failures ne {} } {
  utl::error FLW 751 "[llength $failures] checks failed after placement."
}
puts "Checks after placement passed."
close [open $::env(LAYOUT_MARK) w]
