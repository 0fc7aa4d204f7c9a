# Layout of hau_slice and hau_top in OpenROAD-flow-scripts, with laypnr as its OpenROAD.
# Included by the top Makefile, which gives BUILD and content_stamp.

LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# Four threads, fixed, so that placements repeat
LAYOUT_CORES := 4

.PHONY: floorplan-slice place-slice place-top floorplan-top views-slice check-floorplan check-floorplan-bad picture-slice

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
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc

# Stages redone when their scripts change, by the database that each one writes
stage_scripts_1_synth = flow/$(1)/config.mk
stage_scripts_2_1_floorplan = flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/scan_swap.tcl
stage_scripts_2_2_floorplan_macro = flow/$(1)/macros.tcl
stage_scripts_2_3_floorplan_tapcell = flow/taps.tcl
stage_scripts_2_4_floorplan_pdn = flow/$(1)/pdn.tcl flow/check_supply.tcl
stage_scripts_3_3_place_gp = flow/scan_stitch.tcl
LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp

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

# Views of the placed slice for the top: the constraints without the port driver, which the
# timing model would otherwise count into every arc, and one session per corner
SLICE_VIEWS = $(BUILD)/hau_slice/views

views-slice: place-slice
	@mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(call layout_results,hau_slice)/1_2_yosys.sdc > $(SLICE_VIEWS)/views.sdc
	@for view in slow:ss fast:ff typical:tt; do \
	  $(call orfs,hau_slice) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$${view##*:} \
	    CORNERS=$${view%%:*} VIEW_TAG=$${view##*:} VIEW_SOURCE=3_place.odb VIEW_SDC=$(abspath $(SLICE_VIEWS))/views.sdc \
	    LAYOUT_OUT=$(abspath $(SLICE_VIEWS)) LAYOUT_MARK=$(abspath $(SLICE_VIEWS))/$${view##*:}.passed > /dev/null \
	    && test -f $(SLICE_VIEWS)/$${view##*:}.passed || { echo "The $${view##*:} view of hau_slice failed"; exit 1; }; \
	  rm -f $(SLICE_VIEWS)/$${view##*:}.passed; \
	done
	sed -i 's/^  CLASS BLOCK ;/  CLASS BLOCK ;\n  SYMMETRY X Y ;/' $(SLICE_VIEWS)/hau_slice.lef
	@ls $(SLICE_VIEWS)

picture-slice:
	klayout -zz -r flow/picture.py -rd def=$(BUILD)/hau_slice/place/placed.def -rd png=$(BUILD)/hau_slice/place/placed.png

# Top
floorplan-top: synth-top
	$(call layout_inputs,hau_top)
	$(call orfs,hau_top) $(call layout_results,hau_top)/2_floorplan.odb

place-top: synth-top
	$(call layout_inputs,hau_top)
	$(call orfs,hau_top) $(addprefix $(call layout_results,hau_top)/,3_place.odb 3_place.sdc)
	$(call layout_script,hau_top,flow/check_setup.tcl,checks)
	$(call layout_script,hau_top,flow/report_placed.tcl,report)

# Floorplan check on both placed levels, and once on a broken floorplan that it must refuse
FLOORPLAN_CHECK = $(LAYPNR) -no_init -threads $(LAYOUT_CORES) -exit signoff/check_floorplan.tcl

check-floorplan:
	FLOORPLAN_DEF=$(BUILD)/hau_slice/place/placed.def FLOORPLAN_LEVEL=hau_slice $(FLOORPLAN_CHECK)
	@if [ -f $(BUILD)/hau_top/place/placed.def ]; then \
	  FLOORPLAN_DEF=$(BUILD)/hau_top/place/placed.def FLOORPLAN_LEVEL=hau_top $(FLOORPLAN_CHECK); \
	else echo "hau_top is not placed yet: its floorplan is not checked"; fi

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
