# Repairs on the global routes: slew and load to the cells' own limits, then setup and hold

# The global routes round the row channel's east end detour, and their estimates put about 1,700
# nets at or near the constraints' 250 ps transition limit that placement had met. Buffered to it
# here, with 1,615 cells, mostly in that end, the route went from 58 to 14,160 tracks of overflow.
# This repair works to the cells' own 320 ps instead, as the flow did before the constraints had a
# limit, and the routed database is repaired to 250 ps on extracted wires. Without this repair the
# slow edges raised hold times, and the hold repair below placed twice the buffers.
estimate_parasitics -global_routing
set_max_transition -data_path 320 [all_clocks]
repair_design_helper
set_max_transition -data_path 250 [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup only: the global route's estimates put the trees' clock wires later than extraction does,
# by up to 35 ps at the intake's leaves, so hold repaired here buffers paths that the routed
# database meets. Hold is repaired before on the tree's estimates and after on extracted wires.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
