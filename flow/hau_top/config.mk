# Layout settings of the top level

export PLATFORM = asap7
export DESIGN_NAME = hau_top
export DESIGN_NICKNAME = hau_top
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))..)
SLICE_VIEWS = $(abspath $(FLOW_SCRIPTS)/../build/hau_slice/views)
SLICE_LAYOUT = $(abspath $(FLOW_SCRIPTS)/../build/hau_slice/final/final.gds)

# Netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(SYNTH_DIR)/synth.sdc

# Libraries, with the routed slice's views at each corner
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/hau_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/hau_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/hau_slice_ff.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/hau_slice_tt.lib
export ADDITIONAL_GDS = $(SLICE_LAYOUT)
export GDS_ALLOW_EMPTY = fakeregfile.*

# DFFHQx4 has no scan twin, and repair must not add SLVT cells to the share that synthesis set.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL

# Floorplan: the slices in a 2x2 group in the west, the top logic and the bin register files east
# of it, and an east strip that the later outline gives away
export TARGET_ASPECT = 2.0
export WEST_FRACTION = 0.7
export EAST_KEEPOUT_FRACTION = 0.1
export ROW_CHANNEL_UM = 11.88
export SOUTH_STRIP_UM = 2.16
export COLUMN_CHANNEL_UM = 4.344
export EAST_UTILIZATION = 50
export PLACEMENT_GROWTH = 1.06
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hau_top/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/hau_top/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/hau_top/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PIN_HALO_UM = 3.24
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/hau_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/hau_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hau_top/route_timing.tcl
export PIN_LAYERS = M4 M5 M6 M7
export PIN_EDGES = cand* west opreq* north opret* north ahit* east chit* south s_axi* south clk south axi_phase south rst_n south scan* south

# Placement
export PLACE_DENSITY = 0.60
# Global placement by wire and routability alone. Timing-driven, it chased paths that read short only
# under ideal clocks: slice outputs timed with the slice's own tree in front of them, and loads that
# the next stage buffers (a launcher pointer read -295 ps on 49 fF and a 771 ps edge). With the
# register files' gates in the netlist it spread the east region and left the row channel's east
# half empty, so the result buses ran through it and the global route overflowed by 5,351 tracks;
# without timing weights it places 18% less wire (482,000 against 590,000 um legalized), the first
# global route overflows by 11, and the repairs after placement meet setup (+54 ps after the tree).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_lock.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/hau_top/resize.tcl
export SCAN_CHAINS = 4
export TNS_END_PERCENT = 100

# Clock tree: a trunk of our own, trees only on its leaf nets, and repair once the tree stands
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hau_top/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hau_top/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_TIMING_SDC = $(SDC_FILE)
# Hold margin, in every repair from the tree to the routed database and in the narrow outline's
# ECO: the gap between the flow's last hold figure and the sign-off's at the fast corner on release
# 1.0.1's top (11.3 against 11.2 ps, 0.1 ps), rounded up to 1 ps, plus 2 ps for what another layout
# may move between the two extractions. The plan's hold margin section derives it.
export HOLD_SLACK_MARGIN = 3
export ROUTED_INPUTS_TCL = $(FLOW_SCRIPTS)/hau_top/routed_inputs.tcl
export SKIP_REPORT_METRICS = 1

# Final database
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/hau_top/final.tcl
