# Layout settings of the ray slice

export PLATFORM = asap7
export DESIGN_NAME = hau_slice
export DESIGN_NICKNAME = hau_slice
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))..)

# Netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(SYNTH_DIR)/synth.sdc

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
REGFILES = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(REGFILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# DFFHQx4 has no scan twin, and repair must not add SLVT cells to the share that synthesis set.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL

# Floorplan
export TARGET_UTILIZATION = 52
export TARGET_ASPECT = 1.5
export UTILIZATION_TOLERANCE = 3
export PLACEMENT_GROWTH = 1.06
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hau_slice/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/hau_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/hau_slice/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PIN_HALO_UM = 3.24
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/hau_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export PIN_LAYER = M5
export PIN_LAYERS = M4 M5
export PIN_EDGES = * north

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_lock.tcl
export SCAN_CHAINS = 6
export TNS_END_PERCENT = 100

# Clock tree. LVT buffers keep the insertion near 250 ps, where RVT ones gave about 310 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Timing repair after the tree, in a hook that reads the constraints again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hau_slice/cts.tcl
export SLICE_TIMING_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
# Hold margin, in every repair from the tree to the routed database: the gap between the flow's
# last hold figure and the sign-off's at the fast corner on release 1.0.1's slice (16.9 against
# 16.3 ps, 0.6 ps), rounded up to 1 ps, plus 2 ps for what another layout may move between the two
# extractions. The plan's hold margin section derives it.
export HOLD_SLACK_MARGIN = 3

# Repair aims 30% under the slew limit. Hold buffers on the register files' lane-mask nets, 16
# pins each, timed near 300 ps on estimated wires and 615 ps once routed.
export SLEW_MARGIN = 30

# Routing, in detail only once the global routes time within 25 ps of the clock, with the seed
# pinned so that runs repeat.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hau_slice/route.tcl
export ROUTE_SETUP_FLOOR = -25
export OR_SEED = 4

# Final database, with each port's net under the port's name
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/hau_slice/final.tcl
