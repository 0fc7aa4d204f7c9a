# A routed database on the flow's libraries, with the global route's constraints, propagated clocks
# and the transition aim of flow/transition_margin.tcl. The sourcing script names the database in
# routed_database; extraction takes the options in extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$routed_database
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/transition_margin.tcl
set extraction [list -ext_model_file $::env(RCX_RULES)]
