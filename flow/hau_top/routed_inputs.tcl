# Hold of the core clock's inputs from the earlier of the two means, on extracted wires

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_groups.tcl]
time_inputs_from_earlier_mean $::env(REPORTS_DIR)/5_2_repair_clock_groups.txt extracted
