# Timing repair on the built tree, with the port delays taken from the mean clock arrival

set ::clock_tree_built 1
read_sdc $::env(SLICE_TIMING_SDC)

# The scan enable is left free for the rest of the flow, so that hold repair also covers the
# shift paths. Its case value came with the placed constraints. Its setup is relaxed to three
# cycles, about the 3 ns that the shift mode gives it, or repair would buffer its whole tree for
# a functional cycle in which it never switches.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Port buffers where a port meets other cells, as the scan outputs do since the chains were
# stitched. The port keeps its net, and the cells inside move to a new one.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } {
    continue
  }
  set iterms [$net getITerms]
  set bare 0
  foreach iterm $iterms {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  regsub -all {\W} [$bterm getName] _ stem
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$stem]
  set inner [odb::dbNet_create $block port_net_$stem]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr { min($y, [[$block getCoreArea] yMax] - 2 * [$buffer_master getHeight]) }]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "Port buffers added: $added"
estimate_parasitics -placement

# Slew and load on the scan enable, which its case value hid from placement
repair_design_helper

repair_timing_helper

# Hold buffers land on the register files' mask and address pins, whose loads they were not
# sized for, so slew and load are repaired once more after them.
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Register-file clock pins behind their gates: arrival and slew at both corners, before routing
source [file join [file dirname [info script]] .. clock_pins.tcl]
report_register_file_clocks $::env(REPORTS_DIR)/4_cts_clock_pins.txt
