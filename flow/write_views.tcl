# Abstract and timing view of the slice at one corner, for the top. One corner a session, because
# with several loaded every view takes the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set out $::env(LAYOUT_OUT)
file mkdir $out
write_timing_model -corner $corner -library_name hau_slice_$::env(VIEW_TAG) $out/hau_slice_$::env(VIEW_TAG).lib
if { $::env(VIEW_TAG) eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $out/hau_slice.lef
}
close [open $::env(LAYOUT_MARK) w]
