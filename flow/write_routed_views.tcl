# Abstract and timing view of a routed level at one corner, with its clock tree and extracted
# wires. One corner a session, because with several loaded every view takes the slow
# clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/views_$::env(VIEW_TAG).spef
read_spef -corner $corner $::env(OBJECTS_DIR)/views_$::env(VIEW_TAG).spef

set out $::env(LAYOUT_OUT)
file mkdir $out
set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_$::env(VIEW_TAG) $out/${design}_$::env(VIEW_TAG).lib
if { $::env(VIEW_TAG) eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
close [open $::env(LAYOUT_MARK) w]
