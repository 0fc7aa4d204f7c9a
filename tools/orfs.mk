# Layout of hau_slice and hau_top in OpenROAD-flow-scripts, with laypnr as its OpenROAD.
# Included by the top Makefile, which gives BUILD and content_stamp.

LAYPNR ?= /usr/local/bin/laypnr
export FLOW_HOME ?= /opt/orfs/flow

# Four threads, fixed, so that placements repeat
LAYOUT_CORES := 4

.PHONY: floorplan-slice place-slice place-top floorplan-top views-slice check-floorplan check-floorplan-bad picture-slice \
  picture-top channel-top check-floorplan-bad-narrow

layout_home = $(abspath $(BUILD))/$(1)
layout_results = $(call layout_home,$(1))/results

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_DIR=$(call layout_home,$(1))/synth \
  SYNTH_NETLIST_FILES=$(call layout_home,$(1))/synth/synth.v \
  WORK_HOME=$(call layout_home,$(1)) \
  LOG_DIR=$(call layout_home,$(1))/logs \
  OBJECTS_DIR=$(call layout_home,$(1))/objects \
  REPORTS_DIR=$(call layout_home,$(1))/reports \
  RESULTS_DIR=$(call layout_results,$(1)) \
  $(if $(filter hau_top,$(1)),POST_TAPCELL_TCL=$(abspath $(TOP_REPAIR_HOOK)) PRE_GLOBAL_ROUTE_TCL=$(abspath $(TOP_TRUNK_HOOK))) \
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc

# The top's repairs go without crosstalk cures from the rows on, and its clock trunk is routed first
TOP_REPAIR_HOOK = tools/hooks/hau_top_repair.tcl
TOP_TRUNK_HOOK = tools/hooks/hau_top_trunk.tcl

# Stages redone when their scripts change, by the database that each one writes
stage_scripts_1_synth = flow/$(1)/config.mk
stage_scripts_2_1_floorplan = flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/scan_swap.tcl flow/macro_clock_gates.tcl flow/register_file_gates.tcl \
  $(if $(filter hau_top,$(1)),$(SLICE_VIEWS)/hau_slice.lef $(SLICE_VIEWS)/hau_slice_ss.lib $(SLICE_VIEWS)/hau_slice_ff.lib \
    flow/hau_top/fastroute.tcl)
stage_scripts_2_2_floorplan_macro = flow/$(1)/macros.tcl flow/$(1)/grid.tcl
stage_scripts_2_3_floorplan_tapcell = flow/taps.tcl $(if $(filter hau_top,$(1)),$(TOP_REPAIR_HOOK))
stage_scripts_2_4_floorplan_pdn = flow/$(1)/pdn.tcl flow/$(1)/grid.tcl flow/check_supply.tcl
stage_scripts_3_3_place_gp = flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_cells.plan flow/place_clock_gates.tcl flow/register_file_gates.tcl $(if $(filter hau_top,$(1)),flow/hau_top/resize.tcl)
stage_scripts_3_5_place_dp = flow/spare_lock.tcl
LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 3_5_place_dp

# The netlist and constraints from synthesis enter the flow only when their content changes, and
# a stage whose scripts changed loses its database so the flow redoes it and all after it.
define layout_inputs
	@mkdir -p $(call layout_results,$(1)) $(BUILD)/$(1)/stamps
	@for file in synth.v:1_2_yosys.v synth.sdc:1_2_yosys.sdc; do \
	  source=$(BUILD)/$(1)/synth/$${file%%:*}; target=$(call layout_results,$(1))/$${file##*:}; \
	  test -f $$source || { echo "$$source is missing: run synthesis first"; exit 1; }; \
	  if ! cmp -s $$source $$target; then cp $$source $$target; rm -f $(call layout_results,$(1))/1_synth.odb; fi; \
	done
	@$(foreach stage,$(LAYOUT_STAGES),\
	  cat $(wildcard $(call stage_scripts_$(stage),$(1))) /dev/null | sha256sum > $(BUILD)/$(1)/stamps/$(stage).new; \
	  if ! cmp -s $(BUILD)/$(1)/stamps/$(stage).new $(BUILD)/$(1)/stamps/$(stage); then \
	    rm -f $(call layout_results,$(1))/$(stage).odb; mv $(BUILD)/$(1)/stamps/$(stage).new $(BUILD)/$(1)/stamps/$(stage); \
	  else rm $(BUILD)/$(1)/stamps/$(stage).new; fi;)
endef

# A script of our own in the flow's setting; it leaves a mark only when it passes
define layout_script
	@rm -f $(BUILD)/$(1)/$(3).passed
	$(call orfs,$(1)) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) \
	  LAYOUT_OUT=$(abspath $(BUILD))/$(1)/place LAYOUT_MARK=$(abspath $(BUILD))/$(1)/$(3).passed
	@test -f $(BUILD)/$(1)/$(3).passed || { echo "$(3) of $(1) failed"; exit 1; }
endef

# Slice
floorplan-slice: synth-slice
	$(call layout_inputs,hau_slice)
	$(call orfs,hau_slice) $(call layout_results,hau_slice)/2_floorplan.odb

place-slice: synth-slice
	$(call layout_inputs,hau_slice)
	$(call orfs,hau_slice) $(addprefix $(call layout_results,hau_slice)/,3_place.odb 3_place.sdc)
	$(call layout_script,hau_slice,flow/check_setup.tcl,checks)
	$(call layout_script,hau_slice,flow/report_placed.tcl,report)

# Views of the slice for the top, from the routed database where it is newer than the placed one:
# the constraints without the port driver, which the timing model would otherwise count into every
# arc, and one session per corner
SLICE_VIEWS = $(BUILD)/hau_slice/views

views-slice: place-slice
	@mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(call layout_results,hau_slice)/1_2_yosys.sdc > $(SLICE_VIEWS)/views.sdc
	@source=3_place.odb; script=write_views.tcl; \
	if [ $(SLICE_RESULTS)/6_final.odb -nt $(SLICE_RESULTS)/3_place.odb ]; then source=6_final.odb; script=write_routed_views.tcl; fi; \
	echo "Views of hau_slice from $$source"; \
	for view in slow:ss fast:ff typical:tt; do \
	  $(call orfs,hau_slice) run RUN_SCRIPT=$(abspath flow)/$$script RUN_LOG_NAME_STEM=views_$${view##*:} \
	    CORNERS=$${view%%:*} VIEW_TAG=$${view##*:} VIEW_SOURCE=$$source VIEW_SDC=$(abspath $(SLICE_VIEWS))/views.sdc \
	    LAYOUT_OUT=$(abspath $(SLICE_VIEWS)) LAYOUT_MARK=$(abspath $(SLICE_VIEWS))/$${view##*:}.passed > /dev/null \
	    && test -f $(SLICE_VIEWS)/$${view##*:}.passed || { echo "The $${view##*:} view of hau_slice failed"; exit 1; }; \
	  rm -f $(SLICE_VIEWS)/$${view##*:}.passed; \
	done
	sed -i 's/^  CLASS BLOCK ;/  CLASS BLOCK ;\n  SYMMETRY X Y ;/' $(SLICE_VIEWS)/hau_slice.lef
	@ls $(SLICE_VIEWS)

picture-slice:
	klayout -zz -r flow/picture.py -rd def=$(BUILD)/hau_slice/place/placed.def -rd png=$(BUILD)/hau_slice/place/placed.png

# Slice from the clock tree to GDS, on eight threads. A stage is redone when the database before it
# is newer, and loses its own database when its hook script changes. Settings live in the slice's
# config.mk, whose changes redo the layout from synthesis.
.PHONY: cts-slice route-slice final-slice

SLICE_RESULTS = $(call layout_results,hau_slice)
SLICE_FINAL = $(BUILD)/hau_slice/final
ROUTE_CORES := 8
slice_route = $(call orfs,hau_slice) NUM_CORES=$(ROUTE_CORES)
route_hooks_4_1_cts = flow/hau_slice/cts.tcl flow/clock_pins.tcl
route_hooks_5_1_grt = flow/hau_slice/route.tcl
route_hooks_6_1_fill = flow/hau_slice/final.tcl

define route_hooks
	@mkdir -p $(BUILD)/hau_slice/stamps
	@cat $(route_hooks_$(1)) | sha256sum > $(BUILD)/hau_slice/stamps/$(1).new; \
	if ! cmp -s $(BUILD)/hau_slice/stamps/$(1).new $(BUILD)/hau_slice/stamps/$(1); then \
	  rm -f $(SLICE_RESULTS)/$(1).odb; mv $(BUILD)/hau_slice/stamps/$(1).new $(BUILD)/hau_slice/stamps/$(1); \
	else rm $(BUILD)/hau_slice/stamps/$(1).new; fi
endef

cts-slice: place-slice
	$(call route_hooks,4_1_cts)
	$(slice_route) $(addprefix $(SLICE_RESULTS)/,4_cts.odb 4_cts.sdc)

# Repair of the routed database on extracted wires, then an ECO for the transition limits that
# it leaves, two stages of our own between detailed routing and the flow's fill step, whose
# database the second one writes. A stage runs again when its script changes or its input is newer.
define routed_stage
	@mkdir -p $(BUILD)/$(1)/stamps
	@cat flow/$(4).tcl flow/transition_margin.tcl flow/load_routed.tcl flow/reroute_changed.tcl $(wildcard flow/$(1)/routed_inputs.tcl flow/$(1)/clock_groups.tcl \
	  flow/$(1)/clock_plan.tcl) | sha256sum > $(BUILD)/$(1)/stamps/$(4).new; \
	if ! cmp -s $(BUILD)/$(1)/stamps/$(4).new $(BUILD)/$(1)/stamps/$(4); then \
	  rm -f $(3)/$(6); mv $(BUILD)/$(1)/stamps/$(4).new $(BUILD)/$(1)/stamps/$(4); \
	else rm $(BUILD)/$(1)/stamps/$(4).new; fi
	@if [ ! -f $(3)/$(6) -o $(3)/$(5) -nt $(3)/$(6) ]; then \
	  rm -f $(3)/$(6); \
	  $(2) run RUN_SCRIPT=$(abspath flow/$(4).tcl) RUN_LOG_NAME_STEM=$(4) > /dev/null \
	    && test -f $(3)/$(6) || { echo "$(4) of the routed $(1) failed"; exit 1; }; \
	  grep -h -E "^(slow|fast) corner|^Cells added|^Drivers made|^Nets routed" $(BUILD)/$(1)/logs/$(4).log; \
	fi
endef
# The global route's hook stops the flow before detailed routing if timing is far from met
route-slice: cts-slice
	$(call route_hooks,5_1_grt)
	$(slice_route) $(SLICE_RESULTS)/5_1_grt.odb
	$(slice_route) $(SLICE_RESULTS)/5_2_route.odb
	$(call routed_stage,hau_slice,$(slice_route),$(SLICE_RESULTS),route_repair,5_2_route.odb,5_2_repair.odb)
	$(call routed_stage,hau_slice,$(slice_route),$(SLICE_RESULTS),limits_eco,5_2_repair.odb,5_3_fillcell.odb)
	$(slice_route) $(addprefix $(SLICE_RESULTS)/,5_route.odb 5_route.sdc)

# Final DEF, netlist and GDS where sign-off reads them, copied only when their content changes, and
# the timing, clock tree and picture of each new layout
final-slice: route-slice
	$(call route_hooks,6_1_fill)
	$(slice_route) $(addprefix $(SLICE_RESULTS)/,6_final.def 6_final.v 6_final.sdc)
	@if [ ! -f $(SLICE_RESULTS)/6_final.gds -o $(SLICE_RESULTS)/6_final.def -nt $(SLICE_RESULTS)/6_final.gds ]; then \
	  $(slice_route) do-gds; fi
	@mkdir -p $(SLICE_FINAL)
	@for kind in def gds v spef; do \
	  cmp -s $(SLICE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/final.$$kind || cp $(SLICE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/final.$$kind; \
	done
	@if [ $(SLICE_FINAL)/final.def -nt $(SLICE_FINAL)/timing.txt ]; then \
	  rm -f $(SLICE_FINAL)/report.passed; \
	  $(slice_route) run RUN_SCRIPT=$(abspath flow/report_routed.tcl) RUN_LOG_NAME_STEM=final_report \
	    LAYOUT_OUT=$(abspath $(SLICE_FINAL)) LAYOUT_MARK=$(abspath $(SLICE_FINAL))/report.passed > /dev/null; \
	  test -f $(SLICE_FINAL)/report.passed || { echo "The report of the routed hau_slice failed"; exit 1; }; \
	  klayout -zz -r flow/picture.py -rd def=$(SLICE_FINAL)/final.def -rd png=$(SLICE_FINAL)/final.png; \
	fi
	@cat $(SLICE_FINAL)/timing.txt

# Top, on the views of the routed slice; new views redo its layout from the floorplan
slice_views_ready = @test -f $(SLICE_VIEWS)/hau_slice.lef || { echo "$(SLICE_VIEWS) has no slice views: run make views-slice first"; exit 1; }

floorplan-top: synth-top
	$(slice_views_ready)
	$(call layout_inputs,hau_top)
	$(call orfs,hau_top) $(call layout_results,hau_top)/2_floorplan.odb

place-top: synth-top
	$(slice_views_ready)
	$(call layout_inputs,hau_top)
	$(call orfs,hau_top) $(addprefix $(call layout_results,hau_top)/,3_place.odb 3_place.sdc)
	$(call layout_script,hau_top,flow/check_setup.tcl,checks)
	$(call layout_script,hau_top,flow/report_placed.tcl,report)

picture-top:
	klayout -zz -r flow/picture.py -rd def=$(BUILD)/hau_top/place/placed.def -rd png=$(BUILD)/hau_top/place/placed.png \
	  -rd extra="$(abspath $(SLICE_VIEWS))/hau_slice.lef" -rd supply=off

# Use of the row channel between the slice rows, and routing congestion after a global route from
# scratch: on the base's placed database, and on the final database of each outline, whose signal
# wires and fillers are left out. The narrow outline's global route puts its east region where the
# base had it.
channel_runs = hau_top:place $(foreach outline,$(filter-out hau_top_metal,$(TOP_OUTLINES)),$(outline):final)
channel_out = $(BUILD)/$(1)/$(if $(filter place,$(2)),place,channel)
channel_def = $(if $(filter place,$(2)),$(BUILD)/$(1)/place/placed.def,$(BUILD)/$(1)/final/final.def)
channel_session = $(if $(filter hau_top,$(1)),$(call orfs,hau_top),$(orfs_narrow) EAST_STRIP_UM=$(NARROW_STRIP_UM)) \
  $(if $(filter final,$(2)),CHANNEL_STAGE=6_final) \
  run RUN_SCRIPT=$(abspath flow/report_channel.tcl) RUN_LOG_NAME_STEM=channel_$(2) \
  LAYOUT_OUT=$(abspath $(call channel_out,$(1),$(2))) LAYOUT_MARK=$(abspath $(BUILD))/$(1)/channel_$(2).passed

channel-top:
	@failed=""; \
	$(foreach run,$(channel_runs),$(call channel_one,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))\
	if [ -n "$$failed" ]; then echo "The channel report failed:$$failed"; exit 1; fi

define channel_one
	  rm -f $(BUILD)/$(1)/channel_$(2).passed; \
	  $(call channel_session,$(1),$(2)) > /dev/null; \
	  if [ -f $(BUILD)/$(1)/channel_$(2).passed ] && klayout -zz -r flow/picture.py -rd def=$(call channel_def,$(1),$(2)) \
	      -rd png=$(call channel_out,$(1),$(2))/congestion.png -rd extra="$(abspath $(SLICE_VIEWS))/hau_slice.lef" \
	      -rd supply=off -rd congestion=$(call channel_out,$(1),$(2))/congestion.rpt; then \
	    echo "$(1) $(2):"; sed -n -e "1p" -e "/^Total/p" -e "/^overflow by area/,\$$p" $(call channel_out,$(1),$(2))/channel.txt; \
	  else failed="$$failed $(1)/$(2)"; fi; \

endef

# Top from the clock tree to GDS, on six threads, after the placement is brought up to date. A
# stage whose hook scripts changed loses its database.
.PHONY: cts-top route-top final-top

TOP_RESULTS = $(call layout_results,hau_top)
TOP_FINAL = $(BUILD)/hau_top/final
top_route = $(call orfs,hau_top) NUM_CORES=6
top_hooks_4_1_cts = flow/hau_top/cts.tcl flow/hau_top/cts_repair.tcl flow/clock_pins.tcl flow/hau_top/clock_groups.tcl \
  flow/hau_top/clock_plan.tcl flow/hau_top/clock_padding.tcl
top_hooks_5_1_grt = flow/hau_top/route_timing.tcl $(TOP_TRUNK_HOOK)
top_hooks_6_report = flow/hau_top/final.tcl

# Stamp of a stage's hooks; the stage's database, or the log that stands for it, goes when they change
define top_hooks
	@cat $(top_hooks_$(1)) | sha256sum > $(BUILD)/hau_top/stamps/$(1).new; \
	if ! cmp -s $(BUILD)/hau_top/stamps/$(1).new $(BUILD)/hau_top/stamps/$(1); then \
	  rm -f $(2); mv $(BUILD)/hau_top/stamps/$(1).new $(BUILD)/hau_top/stamps/$(1); \
	else rm $(BUILD)/hau_top/stamps/$(1).new; fi
endef

cts-top: place-top
	$(call top_hooks,4_1_cts,$(TOP_RESULTS)/4_1_cts.odb)
	$(top_route) $(addprefix $(TOP_RESULTS)/,4_cts.odb 4_cts.sdc)

route-top: cts-top
	$(call top_hooks,5_1_grt,$(TOP_RESULTS)/5_1_grt.odb)
	$(top_route) $(TOP_RESULTS)/5_2_route.odb
	@cat flow/hau_top/clock_eco.tcl flow/hau_top/clock_padding.tcl flow/hau_top/clock_groups.tcl flow/hau_top/clock_plan.tcl \
	  flow/load_routed.tcl flow/reroute_changed.tcl | sha256sum > $(BUILD)/hau_top/stamps/clock_eco.new; \
	if ! cmp -s $(BUILD)/hau_top/stamps/clock_eco.new $(BUILD)/hau_top/stamps/clock_eco; then \
	  rm -f $(TOP_RESULTS)/5_2_clock.odb; mv $(BUILD)/hau_top/stamps/clock_eco.new $(BUILD)/hau_top/stamps/clock_eco; \
	else rm $(BUILD)/hau_top/stamps/clock_eco.new; fi
	@if [ ! -f $(TOP_RESULTS)/5_2_clock.odb -o $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_RESULTS)/5_2_clock.odb ]; then \
	  rm -f $(TOP_RESULTS)/5_2_clock.odb; \
	  $(top_route) run RUN_SCRIPT=$(abspath flow/hau_top/clock_eco.tcl) RUN_LOG_NAME_STEM=clock_eco > /dev/null \
	    && test -f $(TOP_RESULTS)/5_2_clock.odb || { echo "The clock ECO of the routed hau_top failed"; exit 1; }; \
	  grep -h -E "^Clock group|^Nets routed" $(BUILD)/hau_top/logs/clock_eco.log; \
	fi
	$(call routed_stage,hau_top,$(top_route) ROUTE_REPAIR_INPUT=5_2_clock.odb,$(TOP_RESULTS),route_repair,5_2_clock.odb,5_2_repair.odb)
	$(call routed_stage,hau_top,$(top_route),$(TOP_RESULTS),limits_eco,5_2_repair.odb,5_3_fillcell.odb)
	$(top_route) $(addprefix $(TOP_RESULTS)/,5_route.odb 5_route.sdc)

final-top: route-top
	$(call top_hooks,6_report,$(BUILD)/hau_top/logs/6_report.log)
	$(top_route) $(addprefix $(TOP_RESULTS)/,6_final.def 6_final.v 6_final.sdc)
	@if [ ! -f $(TOP_RESULTS)/6_final.gds -o $(TOP_RESULTS)/6_final.def -nt $(TOP_RESULTS)/6_final.gds \
	    -o $(SLICE_FINAL)/final.gds -nt $(TOP_RESULTS)/6_final.gds ]; then \
	  $(top_route) do-gds; fi
	@mkdir -p $(TOP_FINAL)
	@for kind in def gds v spef; do \
	  cmp -s $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/final.$$kind || cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/final.$$kind; \
	done

# Hold of one path of the top at the fast corner, on the global route's estimates and on the
# routed database's extracted wires, so that what detailed routing changed can be split into its
# causes. HOLD_FROM names the path's input port.
.PHONY: hold-path-top
HOLD_FROM ?= opret_tag[4]
hold-path-top:
	@for view in 5_1_grt:global 5_2_route:extracted; do \
	  stage=$${view%%:*}; \
	  $(call orfs,hau_top) run RUN_SCRIPT=$(abspath flow/report_hold_path.tcl) RUN_LOG_NAME_STEM=hold_path_$$stage \
	    HOLD_DB=$(TOP_RESULTS)/$$stage.odb HOLD_SDC=$(TOP_RESULTS)/5_1_grt.sdc HOLD_WIRES=$${view##*:} \
	    HOLD_FROM='$(HOLD_FROM)' HOLD_OUT=$(abspath $(BUILD))/hau_top/reports/hold_path_$$stage.txt > /dev/null \
	    || { echo "The hold path report on $$stage failed"; exit 1; }; \
	  sed -n "1,5p" $(BUILD)/hau_top/reports/hold_path_$$stage.txt; \
	done

# Floorplan check on both placed levels and on the narrow outline's final DEF against the base's,
# and once on each broken floorplan that it must refuse
FLOORPLAN_CHECK = $(LAYPNR) -no_init -threads $(LAYOUT_CORES) -exit signoff/check_floorplan.tcl
FLOORPLAN = $(BUILD)/own/floorplan

check-floorplan:
	@mkdir -p $(FLOORPLAN)
	@failed=""; \
	checked=hau_slice; \
	FLOORPLAN_DEF=$(BUILD)/hau_slice/place/placed.def FLOORPLAN_LEVEL=hau_slice $(FLOORPLAN_CHECK) \
	  > $(FLOORPLAN)/hau_slice.txt 2>&1 || failed="$$failed hau_slice"; \
	if [ -f $(BUILD)/hau_top/place/placed.def ]; then \
	  checked="$$checked hau_top"; \
	  FLOORPLAN_DEF=$(BUILD)/hau_top/place/placed.def FLOORPLAN_LEVEL=hau_top $(FLOORPLAN_CHECK) \
	    > $(FLOORPLAN)/hau_top.txt 2>&1 || failed="$$failed hau_top"; \
	else echo "hau_top is not placed yet: its floorplan is not checked"; fi; \
	$(if $(filter hau_top_narrow,$(TOP_OUTLINES)),\
	  checked="$$checked hau_top_narrow"; \
	  FLOORPLAN_DEF=$(NARROW_FINAL)/final.def FLOORPLAN_BASE_DEF=$(TOP_FINAL)/final.def FLOORPLAN_LEVEL=hau_top_narrow \
	    $(FLOORPLAN_CHECK) > $(FLOORPLAN)/hau_top_narrow.txt 2>&1 || failed="$$failed hau_top_narrow";) \
	for level in $$checked; do \
	  grep -h -E "^(utilization|outline|row channel|column channel|FAIL|Floorplan check|\[ERROR|Error)" $(FLOORPLAN)/$$level.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "Floorplan check failed:$$failed (reports in $(FLOORPLAN))"; exit 1; fi

check-floorplan-bad:
	GOOD_DEF=$(BUILD)/hau_slice/place/placed.def BAD_DEF=$(BUILD)/hau_slice/place/pin_on_west.def \
	  $(LAYPNR) -no_init -exit tests/cases/hau_slice_pin_on_west.tcl > $(BUILD)/hau_slice/place/pin_on_west.log 2>&1
	@if FLOORPLAN_DEF=$(BUILD)/hau_slice/place/pin_on_west.def FLOORPLAN_LEVEL=hau_slice $(FLOORPLAN_CHECK) \
	    > $(BUILD)/hau_slice/place/pin_on_west.check 2>&1; then \
	  echo "The floorplan check passed a pin on the wrong edge"; exit 1; fi
	@grep "FAIL" $(BUILD)/hau_slice/place/pin_on_west.check
	@grep -q "FAIL pins: bus0_data\[0\] lies on the west edge" $(BUILD)/hau_slice/place/pin_on_west.check \
	  || { echo "The floorplan check failed, but not on the moved pin"; exit 1; }
	@echo "The floorplan check refused the moved pin, as it must"
	@$(if $(filter hau_top_narrow,$(TOP_OUTLINES)),$(MAKE) --no-print-directory check-floorplan-bad-narrow,\
	  echo "The narrow outline has no final files: its floorplan rules are not tried on a bad input")

# The narrow outline's final DEF with its die one grid step wider, as if the ECO had cut too little
check-floorplan-bad-narrow:
	@mkdir -p $(FLOORPLAN)/bad
	python3 tests/cases/narrow_die_wide.py $(NARROW_FINAL)/final.def $(FLOORPLAN)/bad/die_wide.def $(NARROW_DIE_GRID_UM)
	@if FLOORPLAN_DEF=$(FLOORPLAN)/bad/die_wide.def FLOORPLAN_BASE_DEF=$(TOP_FINAL)/final.def FLOORPLAN_LEVEL=hau_top_narrow \
	    $(FLOORPLAN_CHECK) > $(FLOORPLAN)/bad/die_wide.check 2>&1; then \
	  echo "The floorplan check passed a narrow die one grid step too wide"; exit 1; fi
	@grep "FAIL" $(FLOORPLAN)/bad/die_wide.check | head -n 3
	@grep -q "FAIL outline: die is (0.000 0.000) to ([0-9.]* 214.920) um, the base less the east strip gives" \
	    $(FLOORPLAN)/bad/die_wide.check \
	  || { echo "The floorplan check failed, but not on the narrow die"; exit 1; }
	@echo "The floorplan check refused the narrow die one grid step too wide, as it must"

# Flat timing of the top with the four routed slices, one corner and one mode a session. Each
# session writes its report, which ends in PASS only where every check met its limit.
.PHONY: check-flat check-flat-bad
FLAT = $(BUILD)/own/flat
flat_session = $(call orfs,hau_slice) run RUN_SCRIPT=$(abspath signoff/flat_timing.tcl) \
  RUN_LOG_NAME_STEM=flat_$(1)-$(2) LOG_DIR=$(abspath $(3)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_TOP_NETLIST=$(abspath $(5))/final.v FLAT_TOP_SPEF=$(abspath $(5))/final.spef \
  FLAT_SLICE_NETLIST=$(abspath $(SLICE_FINAL))/final.v FLAT_SLICE_SPEF=$(abspath $(4)) \
  FLAT_SDC=$(abspath $(or $(6),constraints/hau_top.$(1).sdc)) FLAT_REPORT=$(abspath $(3))/$(1)-$(2).txt > /dev/null

check-flat:
	@failed=""; \
	for outline in $(TOP_OUTLINES); do \
	  mkdir -p $(FLAT)/$$outline; \
	  for mode in func shift; do for corner in slow fast; do \
	    report=$(FLAT)/$$outline/$$mode-$$corner.txt; \
	    rm -f $$report; \
	    $(call flat_session,$${mode},$${corner},$(FLAT)/$${outline},$(SLICE_FINAL)/final.spef,$(BUILD)/$${outline}/final); \
	    if [ "$$(tail -n 1 $$report 2>/dev/null)" != PASS ]; then failed="$$failed $$outline/$$mode-$$corner"; fi; \
	    grep -h -E "^(setup|hold|clk_|scan_en)" $$report 2>/dev/null | sed "s/^/$$outline $$mode $$corner: /"; \
	  done; done; \
	done; \
	if [ -n "$$failed" ]; then echo "Flat timing failed:$$failed (reports in $(FLAT))"; exit 1; fi; \
	echo "Flat timing passed in both modes at both corners on $(strip $(TOP_OUTLINES))"

# Register-file clock pins of both levels after the clock tree, from the saved databases, and once
# with a gate swapped back to the RTL's ICGx1, which must fail on the 60 ps clock slew bar
.PHONY: clock-pins clock-pins-bad
clock_pins_session = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/report_clock_pins.tcl) \
  RUN_LOG_NAME_STEM=clock_pins$(2) CLOCK_DB=$(call layout_results,$(1))/4_cts.odb \
  CLOCK_SDC=$(call layout_results,$(1))/4_cts.sdc CLOCK_OUT=$(abspath $(BUILD))/$(1)/reports/clock_pins$(2).txt

clock-pins:
	@for level in hau_slice hau_top; do \
	  $(call clock_pins_session,$$level,) > /dev/null || { echo "Register-file clock pins of $$level failed"; exit 1; }; \
	  tail -n 1 $(BUILD)/$$level/reports/clock_pins.txt | sed "s/^/$$level: /"; \
	done

clock-pins-bad:
	@if $(call clock_pins_session,hau_slice,_bad) CLOCK_BAD=1 > /dev/null; then \
	  echo "The clock pin report passed a gate of ICGx1"; exit 1; fi
	@grep -q "^FAIL: .* slew" $(BUILD)/hau_slice/reports/clock_pins_bad.txt \
	  || { echo "The clock pin report failed, but not on the slew"; exit 1; }
	@tail -n 1 $(BUILD)/hau_slice/reports/clock_pins_bad.txt
	@echo "The clock pin report refused the ICGx1 gate, as it must"

# The top's clock groups on each routed outline's extracted wires, against the plan's targets and
# the 60 ps skew bar, and once with the intake's root driver swapped to a BUFx2, which must fail
.PHONY: clock-groups clock-groups-bad
clock_groups_session = $(call orfs,hau_top) run RUN_SCRIPT=$(abspath flow/hau_top/report_clock_groups.tcl) \
  RUN_LOG_NAME_STEM=clock_groups$(3) RESULTS_DIR=$(abspath $(BUILD))/$(1)/results LOG_DIR=$(abspath $(BUILD))/$(1)/logs \
  CLOCK_DB=$(abspath $(BUILD))/$(1)/results/6_final.odb CLOCK_SDC=$(abspath $(BUILD))/$(1)/results/6_final.sdc \
  CLOCK_SPEF=$(abspath $(BUILD))/$(1)/final/final.spef CLOCK_WIRES=extracted \
  CLOCK_OUT=$(abspath $(BUILD))/$(1)/final/clock_groups$(3).txt $(2)

clock-groups:
	@failed=""; \
	for outline in $(TOP_OUTLINES); do \
	  $(call clock_groups_session,$${outline},,) > /dev/null || failed="$$failed $$outline"; \
	  grep -E "^(slow|fast)|skew|lead|^FAIL" $(BUILD)/$${outline}/final/clock_groups.txt | sed "s/^/$$outline: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "Clock groups failed:$$failed"; exit 1; fi

clock-groups-bad:
	@if $(call clock_groups_session,hau_top,CLOCK_BAD=1,_bad) > /dev/null; then \
	  echo "The clock group report passed a BUFx2 intake root"; exit 1; fi
	@grep -q "^FAIL: \(intake\|skids\|skew\)" $(BUILD)/hau_top/final/clock_groups_bad.txt \
	  || { echo "The clock group report failed, but not on the intake"; exit 1; }
	@grep "^FAIL" $(BUILD)/hau_top/final/clock_groups_bad.txt
	@echo "The clock group report refused the BUFx2 intake root, as it must"

# A slice whose clock wires have eight times their resistance must fail on insertion or skew, and
# scan_en given a whole shift cycle of input delay must fail on its setup
check-flat-bad:
	@mkdir -p $(FLAT)/bad
	python3 tests/cases/spef_slow_clock.py $(SLICE_FINAL)/final.spef $(FLAT)/bad/slice.spef 8
	@rm -f $(FLAT)/bad/func-slow.txt
	@$(call flat_session,func,slow,$(FLAT)/bad,$(FLAT)/bad/slice.spef,$(TOP_FINAL)); \
	if [ "$$(tail -n 1 $(FLAT)/bad/func-slow.txt 2>/dev/null)" = PASS ]; then \
	  echo "Flat timing passed a slice with slow clock wires"; exit 1; fi
	@grep -q -E "^FAIL: .*clk_core (insertion|skew)" $(FLAT)/bad/func-slow.txt \
	  || { echo "Flat timing failed, but not on the clock"; exit 1; }
	@echo "Flat timing refused a slice with slow clock wires, as it must"
	{ cat constraints/hau_top.shift.sdc; echo 'set_input_delay {*}$$scan -max 10000 [get_ports scan_en]'; } \
	  > $(FLAT)/bad/scan_en_late.sdc
	@rm -f $(FLAT)/bad/shift-slow.txt
	@$(call flat_session,shift,slow,$(FLAT)/bad,$(SLICE_FINAL)/final.spef,$(TOP_FINAL),$(FLAT)/bad/scan_en_late.sdc); \
	if [ "$$(tail -n 1 $(FLAT)/bad/shift-slow.txt 2>/dev/null)" = PASS ]; then \
	  echo "Flat timing passed scan_en arriving a whole shift cycle late"; exit 1; fi
	@grep -q -E "^FAIL: .*scan_en setup" $(FLAT)/bad/shift-slow.txt \
	  || { echo "Flat timing failed, but not on scan_en"; exit 1; }
	@grep -E "^scan_en (latest|setup)" $(FLAT)/bad/shift-slow.txt
	@echo "Flat timing refused scan_en arriving a whole shift cycle late, as it must"

# Views of each routed top outline for the chip, one corner a session as for the slice, and the
# hand-off set of both outlines and the slice
.PHONY: views-top views-narrow views-metal handoff
TOP_VIEWS = $(BUILD)/hau_top/views
NARROW_VIEWS = $(BUILD)/hau_top_narrow/views
METAL_VIEWS = $(BUILD)/hau_top_metal/views
HANDOFF = $(BUILD)/handoff

# Timing views and abstract of one top outline: its flow call and its views folder. Each session
# also writes the outline's extracted parasitics for its corner.
define top_views
	@mkdir -p $(2)
	grep -v set_driving_cell $(TOP_RESULTS)/1_2_yosys.sdc > $(2)/views.sdc
	@for view in slow:ss fast:ff typical:tt; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/write_routed_views.tcl) RUN_LOG_NAME_STEM=views_$${view##*:} \
	    CORNERS=$${view%%:*} VIEW_TAG=$${view##*:} VIEW_SOURCE=6_final.odb VIEW_SDC=$(abspath $(2))/views.sdc \
	    LAYOUT_OUT=$(abspath $(2)) LAYOUT_MARK=$(abspath $(2))/$${view##*:}.passed > /dev/null \
	    && test -f $(2)/$${view##*:}.passed || { echo "The $${view##*:} view of $(2) failed"; exit 1; }; \
	  rm -f $(2)/$${view##*:}.passed; \
	done
	@ls $(2)
endef

views-top: final-top
	$(call top_views,$(call orfs,hau_top),$(TOP_VIEWS))

views-narrow: narrow-final
	$(call top_views,$(orfs_narrow),$(NARROW_VIEWS))

views-metal: metal-final
	$(call top_views,$(orfs_metal),$(METAL_VIEWS))

# Hand-off set of one top outline: database, GDS, abstract, Liberty and parasitics for each
# corner, netlist, constraints of each mode and the pin file
define top_handoff
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/results/6_final.odb $(HANDOFF)/$(1)/hau_top.odb
	cp $(2)/final/final.gds $(HANDOFF)/$(1)/hau_top.gds
	cp $(2)/final/final.v $(HANDOFF)/$(1)/hau_top.v
	cp $(2)/final/$(1).pins $(HANDOFF)/$(1)/hau_top.pins
	cp $(2)/views/hau_top.lef $(2)/views/hau_top_ss.lib $(2)/views/hau_top_tt.lib $(2)/views/hau_top_ff.lib \
	  $(HANDOFF)/$(1)/
	for corner in ss tt ff; do cp $(2)/objects/views_$$corner.spef $(HANDOFF)/$(1)/hau_top_$$corner.spef; done
	cp constraints/hau_top.func.sdc constraints/hau_top.shift.sdc $(HANDOFF)/$(1)/
endef

handoff: views-top views-narrow views-metal views-slice $(TOP_PINS) $(NARROW_PINS) $(METAL_PINS)
	@rm -rf $(HANDOFF)
	$(call top_handoff,hau_top,$(BUILD)/hau_top)
	$(call top_handoff,hau_top_narrow,$(BUILD)/hau_top_narrow)
	$(call top_handoff,hau_top_metal,$(BUILD)/hau_top_metal)
	@mkdir -p $(HANDOFF)/hau_slice
	cp $(SLICE_FINAL)/final.gds $(HANDOFF)/hau_slice/hau_slice.gds
	cp $(SLICE_FINAL)/final.v $(HANDOFF)/hau_slice/hau_slice.v
	cp $(SLICE_VIEWS)/hau_slice.lef $(SLICE_VIEWS)/hau_slice_ss.lib $(SLICE_VIEWS)/hau_slice_tt.lib \
	  $(SLICE_VIEWS)/hau_slice_ff.lib $(HANDOFF)/hau_slice/
	for corner in ss tt ff; do \
	  cp $(BUILD)/hau_slice/objects/views_$$corner.spef $(HANDOFF)/hau_slice/hau_slice_$$corner.spef; done
	@find $(HANDOFF) -type f | sort

# Narrow outline, an ECO on the base's routed top in a build folder of its own. Each ECO stage
# writes its database; the flow's own stages take it from the global route on.
include eco/settings.mk
.PHONY: narrow-outline narrow-place narrow-grid narrow-global-route narrow-route narrow-repair narrow-final
NARROW = $(BUILD)/hau_top_narrow
NARROW_RESULTS = $(abspath $(NARROW))/results
orfs_narrow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/hau_top/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_DIR=$(call layout_home,hau_top)/synth \
  WORK_HOME=$(abspath $(NARROW)) \
  LOG_DIR=$(abspath $(NARROW))/logs \
  OBJECTS_DIR=$(abspath $(NARROW))/objects \
  REPORTS_DIR=$(abspath $(NARROW))/reports \
  RESULTS_DIR=$(NARROW_RESULTS) \
  -o $(NARROW_RESULTS)/1_2_yosys.v -o $(NARROW_RESULTS)/1_2_yosys.sdc

narrow_stage = $(orfs_narrow) run RUN_SCRIPT=$(abspath eco/$(1).tcl) RUN_LOG_NAME_STEM=eco_$(1)

# A stage runs again when the content of its script, the settings or its input database changes.
# The stamp reads the input database, so the stage that writes it runs first.
define narrow_step
$(NARROW)/stamps/$(1): FORCE $(filter $(NARROW_RESULTS)/%,$(3))
	$$(call content_stamp,eco/$(1).tcl eco/settings.mk $(3),true)

$(NARROW_RESULTS)/$(2): $(NARROW)/stamps/$(1)
	@mkdir -p $(NARROW_RESULTS)
	$$(call narrow_stage,$(1))
	@test -f $$@
endef

$(eval $(call narrow_step,outline,eco_1_outline.odb,$(NARROW_BASE_ODB)))
$(eval $(call narrow_step,place,eco_2_place.odb,$(NARROW_RESULTS)/eco_1_outline.odb))
$(eval $(call narrow_step,grid,eco_3_grid.odb,$(NARROW_RESULTS)/eco_2_place.odb flow/hau_top/pdn.tcl flow/check_supply.tcl \
  eco/compare_grid.tcl $(NARROW_BASE_ODB)))
$(eval $(call narrow_step,global_route,5_1_grt.odb,$(NARROW_RESULTS)/eco_3_grid.odb $(NARROW_BASE_RESULTS)/5_1_grt.sdc))

narrow-outline: $(NARROW_RESULTS)/eco_1_outline.odb
narrow-place: $(NARROW_RESULTS)/eco_2_place.odb
narrow-grid: $(NARROW_RESULTS)/eco_3_grid.odb
narrow-global-route: $(NARROW_RESULTS)/5_1_grt.odb

# The narrow grid less one base strap, which the grid comparison must refuse by name
.PHONY: narrow-grid-bad
GRID_BAD = $(NARROW)/grid_bad

narrow-grid-bad: $(NARROW_RESULTS)/eco_3_grid.odb
	@mkdir -p $(GRID_BAD)
	GOOD_ODB=$(NARROW_RESULTS)/eco_3_grid.odb BAD_ODB=$(abspath $(GRID_BAD))/eco_3_grid.odb \
	  $(LAYPNR) -no_init -exit tests/cases/grid_drop_strap.tcl > $(GRID_BAD)/drop_strap.log 2>&1
	@strap=$$(sed -n 's/^removed: //p' $(GRID_BAD)/drop_strap.log); \
	test -n "$$strap" || { echo "No strap was removed (see $(GRID_BAD)/drop_strap.log)"; exit 1; }; \
	echo "Removed $$strap"; \
	if GRID_BASE_ODB=$(NARROW_BASE_ODB) GRID_NARROW_ODB=$(abspath $(GRID_BAD))/eco_3_grid.odb \
	    GRID_REPORT=$(abspath $(GRID_BAD))/grid_compare.txt \
	    $(LAYPNR) -no_init -exit eco/compare_grid.tcl > $(GRID_BAD)/compare.log 2>&1; then \
	  echo "The grid comparison passed a grid without $$strap"; exit 1; fi; \
	grep "^FAIL" $(GRID_BAD)/grid_compare.txt; \
	grep -qF "FAIL grid: the narrow grid lacks base shapes: 1 west of" $(GRID_BAD)/grid_compare.txt \
	  && grep -qF "first $$strap" $(GRID_BAD)/grid_compare.txt \
	  || { echo "The grid comparison failed, but not on the removed strap alone"; exit 1; }
	@echo "The grid comparison refused the grid without the strap, as it must"

# Detailed route of the changed nets, by the flow's own stage; the kept wires stay
narrow-route: $(NARROW_RESULTS)/5_2_route.odb

$(NARROW_RESULTS)/5_2_route.odb: $(NARROW_RESULTS)/5_1_grt.odb
	$(orfs_narrow) do-5_2_route

$(eval $(call narrow_step,repair,5_2_repair.odb,$(NARROW_RESULTS)/5_2_route.odb flow/transition_margin.tcl flow/load_routed.tcl \
  flow/hau_top/routed_inputs.tcl flow/hau_top/clock_groups.tcl flow/hau_top/clock_plan.tcl))

# Transition limits that the repair left, by the base's own ECO, then the fillers
$(NARROW)/stamps/limits_eco: FORCE $(NARROW_RESULTS)/5_2_repair.odb
	$(call content_stamp,flow/limits_eco.tcl flow/reroute_changed.tcl flow/transition_margin.tcl flow/load_routed.tcl eco/settings.mk \
	  $(NARROW_RESULTS)/5_2_repair.odb,true)

$(NARROW_RESULTS)/5_route.odb: $(NARROW)/stamps/limits_eco
	$(orfs_narrow) run RUN_SCRIPT=$(abspath flow/limits_eco.tcl) RUN_LOG_NAME_STEM=eco_limits EAST_STRIP_UM=$(NARROW_STRIP_UM)
	cp $(NARROW_RESULTS)/5_3_fillcell.odb $@
	cp $(NARROW_RESULTS)/5_1_grt.sdc $(NARROW_RESULTS)/5_route.sdc

narrow-repair: $(NARROW_RESULTS)/5_route.odb

# Final database, netlist, parasitics and GDS by the flow's own steps, as for the base
NARROW_FINAL = $(NARROW)/final

narrow-final: $(NARROW_RESULTS)/5_route.odb
	$(orfs_narrow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(orfs_narrow) do-gds
	@mkdir -p $(NARROW_FINAL)
	@for kind in def gds v spef; do \
	  cmp -s $(NARROW_RESULTS)/6_final.$$kind $(NARROW_FINAL)/final.$$kind || cp $(NARROW_RESULTS)/6_final.$$kind $(NARROW_FINAL)/final.$$kind; \
	done

# Metal-only change on the narrow outline's final database, in a build folder of its own. The ECO
# writes the database ahead of the final report, whose steps the flow runs as for the other outlines.
.PHONY: metal-eco metal-final picture-metal
METAL_RESULTS = $(abspath $(METAL))/results
METAL_FINAL = $(METAL)/final
orfs_metal = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/hau_top/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_DIR=$(call layout_home,hau_top)/synth \
  WORK_HOME=$(abspath $(METAL)) \
  LOG_DIR=$(abspath $(METAL))/logs \
  OBJECTS_DIR=$(abspath $(METAL))/objects \
  REPORTS_DIR=$(abspath $(METAL))/reports \
  RESULTS_DIR=$(METAL_RESULTS) \
  METAL_BASE_RESULTS=$(NARROW_RESULTS) METAL_CHANGE=$(abspath eco/idle_timeout.tcl) METAL_LAYERS=M2-M4 \
  METAL_CUT_LAYERS="M1 M2 M3 M4" \
  -o $(METAL_RESULTS)/1_2_yosys.v -o $(METAL_RESULTS)/1_2_yosys.sdc

$(METAL)/stamps/metal: FORCE
	@test -f $(NARROW_RESULTS)/6_final.odb || { echo "The narrow outline has no final database: run make narrow-final first"; exit 1; }
	$(call content_stamp,eco/metal.tcl eco/wire_cut.tcl eco/idle_timeout.tcl flow/hau_top/fastroute.tcl $(NARROW_RESULTS)/6_final.odb,true)

$(METAL_RESULTS)/6_1_fill.odb: $(METAL)/stamps/metal
	@mkdir -p $(METAL_RESULTS)
	rm -f $@
	cp $(NARROW_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(orfs_metal) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=eco_metal > /dev/null \
	  && test -f $@ || { echo "The metal-only ECO failed (see $(METAL)/logs/eco_metal.log)"; exit 1; }
	@grep -h -E "^Wire pieces|^Pins connected|^Nets routed|^worst slack|^tns" $(METAL)/logs/eco_metal.log

metal-eco: $(METAL_RESULTS)/6_1_fill.odb

metal-final: $(METAL_RESULTS)/6_1_fill.odb
	$(orfs_metal) do-6_final.sdc do-6_report
	$(orfs_metal) do-gds
	@mkdir -p $(METAL_FINAL)
	@for kind in def gds v spef; do \
	  cmp -s $(METAL_RESULTS)/6_final.$$kind $(METAL_FINAL)/final.$$kind || cp $(METAL_RESULTS)/6_final.$$kind $(METAL_FINAL)/final.$$kind; \
	done

picture-metal:
	klayout -zz -r flow/picture.py -rd def=$(METAL_FINAL)/final.def -rd png=$(METAL_FINAL)/final.png \
	  -rd extra="$(abspath $(SLICE_VIEWS))/hau_slice.lef" -rd supply=off -rd changes=$(METAL)/reports/metal_changes.txt

picture-narrow:
	klayout -zz -r flow/picture.py -rd def=$(NARROW_FINAL)/final.def -rd png=$(NARROW_FINAL)/final.png \
	  -rd extra="$(abspath $(SLICE_VIEWS))/hau_slice.lef" -rd supply=off

# ---------------------------------------------------------------------------------------------------
# Reports on a finished build: hold buffers by stage and endpoint group, hold on the global route's
# estimates against extracted wires, and cell area by kind. They read the databases of REPORT_FROM,
# this build unless another is named, and write to $(BUILD)/own/reports.
.PHONY: hold-buffers hold-buffers-bad hold-estimates-top hold-estimates-bad cell-area cell-area-bad
REPORT_FROM ?= $(BUILD)
REPORTS_OWN = $(abspath $(BUILD))/own/reports
report_results = $(abspath $(REPORT_FROM))/$(1)/results

# A session in the flow's setting that reads REPORT_FROM's results and logs to its own folder
report_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
  SLICE_VIEWS=$(abspath $(REPORT_FROM))/hau_slice/views \
  WORK_HOME=$(abspath $(REPORT_FROM))/$(1) RESULTS_DIR=$(call report_results,$(1)) \
  LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects

# Databases of the stages, in flow order, with the names of the columns of the report
HOLD_STAGES = 2_1_floorplan:floorplan 3_place:place 4_cts:cts 5_1_grt:grt 5_2_route:route 5_2_repair:repair \
  5_3_fillcell:eco 6_final:final
HOLD_REPORTS = $(REPORTS_OWN)/hold-buffers

hold-buffers:
	@for level in hau_slice hau_top; do \
	  mkdir -p $(HOLD_REPORTS)/$$level; \
	  stages=""; \
	  for stage in $(HOLD_STAGES); do \
	    db=$(call report_results,$$level)/$${stage%%:*}.odb; out=$(HOLD_REPORTS)/$$level/$${stage%%:*}.tsv; \
	    test -f $$db || { echo "$$db is missing"; exit 1; }; \
	    rm -f $$out; \
	    $(call report_orfs,$$level,$(HOLD_REPORTS)/$$level) run RUN_SCRIPT=$(abspath flow/report_hold_buffers.tcl) \
	      RUN_LOG_NAME_STEM=inventory_$${stage%%:*} HOLD_DB=$$db HOLD_OUT=$$out > /dev/null; \
	    test -f $$out || { echo "The hold buffer inventory of $$db failed"; exit 1; }; \
	    stages="$$stages --stage $${stage##*:}=$$out"; \
	  done; \
	  python3 flow/hold_buffers.py --level $$level $$stages --endpoints-of grt \
	    --endpoints-out $(HOLD_REPORTS)/$$level/grt_endpoints.txt \
	    --final-endpoints-out $(HOLD_REPORTS)/$$level/final_endpoints.txt --out $(HOLD_REPORTS)/$$level/draft.txt \
	    > /dev/null || exit 1; \
	  rm -f $(HOLD_REPORTS)/$$level/final_paths.tsv; \
	  $(call report_orfs,$$level,$(HOLD_REPORTS)/$$level) run RUN_SCRIPT=$(abspath flow/report_hold_slack.tcl) \
	    RUN_LOG_NAME_STEM=final_paths HOLD_DB=$(call report_results,$$level)/6_final.odb \
	    HOLD_SDC=$(call report_results,$$level)/6_final.sdc HOLD_WIRES=spef \
	    HOLD_SPEF=$(call report_results,$$level)/6_final.spef \
	    HOLD_ENDPOINTS=$(HOLD_REPORTS)/$$level/final_endpoints.txt HOLD_OUT=$(HOLD_REPORTS)/$$level/final_paths.tsv \
	    > /dev/null; \
	  test -f $(HOLD_REPORTS)/$$level/final_paths.tsv || { echo "Hold paths of the final $$level failed"; exit 1; }; \
	  python3 flow/hold_buffers.py --level $$level $$stages --timing $(HOLD_REPORTS)/$$level/final_paths.tsv \
	    --source $(abspath $(REPORT_FROM)) --out $(HOLD_REPORTS)/$$level/hold_buffers.txt || exit 1; \
	done

# The top's final inventory with one endpoint line short of a field must be refused
hold-buffers-bad:
	@test -f $(HOLD_REPORTS)/hau_top/6_final.tsv || { echo "Run make hold-buffers first"; exit 1; }
	@mkdir -p $(HOLD_REPORTS)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "endpoint" && !done { NF = 6; done = 1 } { print }' \
	  $(HOLD_REPORTS)/hau_top/6_final.tsv > $(HOLD_REPORTS)/bad/6_final.tsv
	@if python3 flow/hold_buffers.py --level hau_top --stage final=$(HOLD_REPORTS)/bad/6_final.tsv \
	    --out $(HOLD_REPORTS)/bad/hold_buffers.txt 2> $(HOLD_REPORTS)/bad/error.txt; then \
	  echo "The hold buffer report passed an endpoint line short of a field"; exit 1; fi
	@cat $(HOLD_REPORTS)/bad/error.txt
	@grep -q "expected 7 fields, found 6" $(HOLD_REPORTS)/bad/error.txt \
	  || { echo "The hold buffer report failed, but not on the short line"; exit 1; }
	@echo "The hold buffer report refused the short endpoint line, as it must"

# Hold of the endpoints that the top's global route repair buffered, on four views: the global
# route stage replayed from the clock tree's database without its hold repair, on estimates and
# after a detailed route on extracted wires, and the flow's own global route and routed databases
HOLD_ESTIMATES = $(REPORTS_OWN)/hold-estimates
REPLAY = $(HOLD_ESTIMATES)/replay
replay_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/hau_top/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
  SLICE_VIEWS=$(abspath $(REPORT_FROM))/hau_slice/views \
  WORK_HOME=$(REPLAY) RESULTS_DIR=$(REPLAY)/results LOG_DIR=$(REPLAY)/logs \
  REPORTS_DIR=$(REPLAY)/reports OBJECTS_DIR=$(REPLAY)/objects \
  POST_TAPCELL_TCL=$(abspath $(TOP_REPAIR_HOOK)) PRE_GLOBAL_ROUTE_TCL=$(abspath $(TOP_TRUNK_HOOK))

define hold_view
	rm -f $(HOLD_ESTIMATES)/$(3).tsv
	$(call report_orfs,hau_top,$(HOLD_ESTIMATES)) run RUN_SCRIPT=$(abspath flow/report_hold_slack.tcl) \
	  RUN_LOG_NAME_STEM=$(3) HOLD_DB=$(1) HOLD_SDC=$(call report_results,hau_top)/5_1_grt.sdc HOLD_WIRES=$(2) \
	  HOLD_ENDPOINTS=$(HOLD_ESTIMATES)/endpoints.txt HOLD_OUT=$(HOLD_ESTIMATES)/$(3).tsv > /dev/null
	@test -f $(HOLD_ESTIMATES)/$(3).tsv || { echo "The hold table $(3) failed"; exit 1; }
endef

hold-estimates-top:
	@test -f $(HOLD_REPORTS)/hau_top/grt_endpoints.txt -a -f $(HOLD_REPORTS)/hau_top/5_1_grt.tsv \
	  || { echo "Run make hold-buffers first"; exit 1; }
	@head -n 1 $(HOLD_REPORTS)/hau_top/hold_buffers.txt | grep -qF " in $(abspath $(REPORT_FROM))" \
	  || { echo "The hold buffer inventory is not of $(abspath $(REPORT_FROM)): run make hold-buffers on it first"; exit 1; }
	@for stage in 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb; do \
	  test -f $(call report_results,hau_top)/$$stage || { echo "$(call report_results,hau_top)/$$stage is missing"; exit 1; }; \
	done
	@rm -rf $(REPLAY) && mkdir -p $(REPLAY)/results
	cp $(HOLD_REPORTS)/hau_top/grt_endpoints.txt $(HOLD_ESTIMATES)/endpoints.txt
	ln -s $(call report_results,hau_top)/4_cts.odb $(call report_results,hau_top)/4_cts.sdc $(REPLAY)/results/
	$(replay_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt \
	  POST_GLOBAL_ROUTE_TCL=$(abspath flow/replay_route_timing.tcl) \
	  HOLD_ENDPOINTS=$(HOLD_ESTIMATES)/endpoints.txt HOLD_OUT=$(HOLD_ESTIMATES)/global_before.tsv > /dev/null
	@test -f $(REPLAY)/results/5_1_grt.odb -a -f $(HOLD_ESTIMATES)/global_before.tsv \
	  || { echo "The replay of the global route failed"; exit 1; }
	@grep -h -E "^Hold buffers of the setup repair|^worst slack min|^tns min" $(REPLAY)/logs/5_1_grt.log
	$(replay_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route > /dev/null
	@test -f $(REPLAY)/results/5_2_route.odb || { echo "The replay's detailed route failed"; exit 1; }
	$(call hold_view,$(REPLAY)/results/5_2_route.odb,extracted,extracted_before)
	$(call hold_view,$(call report_results,hau_top)/5_1_grt.odb,global,global_after)
	$(call hold_view,$(call report_results,hau_top)/5_2_route.odb,extracted,extracted_after)
	python3 flow/hold_estimates.py --inventory $(HOLD_REPORTS)/hau_top/5_1_grt.tsv \
	  --global-before $(HOLD_ESTIMATES)/global_before.tsv --extracted-before $(HOLD_ESTIMATES)/extracted_before.tsv \
	  --global-after $(HOLD_ESTIMATES)/global_after.tsv --extracted-after $(HOLD_ESTIMATES)/extracted_after.tsv \
	  --source $(abspath $(REPORT_FROM)) --out $(HOLD_ESTIMATES)/hold_estimates.txt

# The flow's routed table with one endpoint's path taken out must be refused
hold-estimates-bad:
	@test -f $(HOLD_ESTIMATES)/extracted_after.tsv || { echo "Run make hold-estimates-top first"; exit 1; }
	@mkdir -p $(HOLD_ESTIMATES)/bad
	awk -F '\t' '$$1 == "path" && !done { done = 1; next } { print }' $(HOLD_ESTIMATES)/extracted_after.tsv \
	  > $(HOLD_ESTIMATES)/bad/extracted_after.tsv
	@if python3 flow/hold_estimates.py --inventory $(HOLD_REPORTS)/hau_top/5_1_grt.tsv \
	    --global-before $(HOLD_ESTIMATES)/global_before.tsv --extracted-before $(HOLD_ESTIMATES)/extracted_before.tsv \
	    --global-after $(HOLD_ESTIMATES)/global_after.tsv --extracted-after $(HOLD_ESTIMATES)/bad/extracted_after.tsv \
	    --out $(HOLD_ESTIMATES)/bad/hold_estimates.txt 2> $(HOLD_ESTIMATES)/bad/error.txt; then \
	  echo "The hold estimate report passed a table short of an endpoint"; exit 1; fi
	@cat $(HOLD_ESTIMATES)/bad/error.txt
	@grep -q "does not match" $(HOLD_ESTIMATES)/bad/error.txt \
	  || { echo "The hold estimate report failed, but not on the missing endpoint"; exit 1; }
	@echo "The hold estimate report refused the table short of an endpoint, as it must"

# Cell area of each top outline's final DEF by kind, whose total must equal its sign-off's
CELL_AREA = $(REPORTS_OWN)/cell-area
ASAP7 = $(FLOW_HOME)/platforms/asap7
cell_area = python3 flow/cell_area.py --def $(1) --signoff $(2) --out $(3) \
  $(foreach vt,R L SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(ASAP7)/lef/fakeregfile_128x64.lef --lef $(abspath $(REPORT_FROM))/hau_slice/views/hau_slice.lef \
  $(foreach lib,$(wildcard $(foreach vt,RVT LVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_*)),--lib $(lib))

cell-area:
	@mkdir -p $(CELL_AREA)
	@for outline in hau_top hau_top_narrow; do \
	  $(call cell_area,$(abspath $(REPORT_FROM))/$$outline/final/final.def,$(abspath $(REPORT_FROM))/signoff/$$outline/report.json,$(CELL_AREA)/$$outline.txt) \
	    || exit 1; \
	done

# The top's final DEF less one inverter, whose total then falls short of the sign-off's
cell-area-bad:
	@mkdir -p $(CELL_AREA)/bad
	python3 tests/cases/def_drop_cell.py $(abspath $(REPORT_FROM))/hau_top/final/final.def $(CELL_AREA)/bad/final.def INVx1
	@if $(call cell_area,$(CELL_AREA)/bad/final.def,$(abspath $(REPORT_FROM))/signoff/hau_top/report.json,$(CELL_AREA)/bad/hau_top.txt) \
	    2> $(CELL_AREA)/bad/error.txt; then \
	  echo "The cell area report passed a DEF one inverter short"; exit 1; fi
	@cat $(CELL_AREA)/bad/error.txt
	@grep -q "differs from the sign-off's" $(CELL_AREA)/bad/error.txt \
	  || { echo "The cell area report failed, but not on the total"; exit 1; }
	@echo "The cell area report refused the DEF one inverter short, as it must"
