# Register-file clock pins of a saved database after the clock tree (CLOCK_DB, CLOCK_SDC), on
# placement estimates, into CLOCK_OUT. With CLOCK_BAD set, the first register file's gate is first
# swapped back to the RTL's ICGx1, as the bad input on which the report must fail.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty CLOCK_BAD] } {
  source [file join [file dirname [info script]] register_file_gates.tcl]
  set gate [lindex [register_file_gates [ord::get_db_block]] 0 0]
  $gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
  puts "Bad input: [$gate getName] is ICGx1_ASAP7_75t_R"
}
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_pins.tcl]
report_register_file_clocks $::env(CLOCK_OUT)
