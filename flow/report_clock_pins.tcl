# Register-file clock pins of a saved database after the clock tree (CLOCK_DB, CLOCK_SDC), on
# placement estimates, into CLOCK_OUT

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_pins.tcl]
report_register_file_clocks $::env(CLOCK_OUT)
