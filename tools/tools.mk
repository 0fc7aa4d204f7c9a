# Synthesis (gatesyn) and equivalence (eqcheck) rules, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
export FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
REGFILE_LIBS := $(sort $(wildcard $(ASAP7_LIB_DIR)/fakeregfile_*.lib))

# Synthesis of the slice
$(BUILD)/hau_slice/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SLICE_RTL) constraints/hau_slice.func.sdc tools/synth/synth.tcl,$(GATESYN) --version)

$(BUILD)/hau_slice/synth/synth.v: $(BUILD)/hau_slice/synth/inputs.sha256
	$(GATESYN) tools/synth/synth.tcl hau_slice $(@D) $(SLICE_RTL) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cp constraints/hau_slice.func.sdc $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/vt.txt

# Synthesis of the top, with the slice as a black box
$(BUILD)/hau_top/synth/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/hau_top.func.sdc tools/synth/synth.tcl,$(GATESYN) --version)

$(BUILD)/hau_top/synth/synth.v: $(BUILD)/hau_top/synth/inputs.sha256
	$(GATESYN) tools/synth/synth.tcl hau_top $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cp constraints/hau_top.func.sdc $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/vt.txt

# Synthesis of the top with the late change, which the metal-only ECO is proved against
$(METAL)/synth/inputs.sha256: FORCE $(METAL_DESIGN)
	$(call content_stamp,$(METAL_RTL) constraints/hau_top.func.sdc tools/synth/synth.tcl,$(GATESYN) --version)

$(METAL)/synth/synth.v: $(METAL)/synth/inputs.sha256
	$(GATESYN) tools/synth/synth.tcl hau_top $(@D) $(METAL_RTL) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cp constraints/hau_top.func.sdc $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/vt.txt

# Equivalence of the slice's last netlist (placed, else synthesized) with its RTL. The checker
# refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# resolved build folder with its inputs in in/.
SLICE_EQ_NETLIST = $(firstword $(wildcard $(BUILD)/hau_slice/place/placed.v) $(BUILD)/hau_slice/synth/synth.v)
SLICE_EQ_DIR = $(shell readlink -f $(BUILD))/hau_slice/eqcheck
SLICE_EQUIVALENCE = $(BUILD)/hau_slice/eqcheck/passed
EQ_LIBERTY = $(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS) $(REGFILE_LIBS)))

$(BUILD)/hau_slice/eqcheck/inputs.sha256: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_EQ_NETLIST) tools/eqcheck/hau_slice.yaml tools/eqcheck/remove_port.tcl,$(GATESYN) --version; $(EQCHECK) --version)

$(BUILD)/hau_slice/eqcheck/passed: $(BUILD)/hau_slice/eqcheck/inputs.sha256 $(BUILD)/hau_slice/synth/synth.v
	rm -rf $(SLICE_EQ_DIR)/in $(SLICE_EQ_DIR)/out
	mkdir -p $(SLICE_EQ_DIR)/in $(SLICE_EQ_DIR)/out
	$(GATESYN) ref --top hau_slice $(addprefix --lib ,$(SLOW_LIBS) $(REGFILE_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_EQ_DIR)/in/ref.findings -o $(SLICE_EQ_DIR)/in/ref.v $(SLICE_RTL) > $(SLICE_EQ_DIR)/out/ref.log 2>&1 \
	  || { tail -n 20 $(SLICE_EQ_DIR)/out/ref.log; exit 1; }
	tclsh tools/eqcheck/remove_port.tcl $(SLICE_EQ_NETLIST) $(SLICE_EQ_DIR)/in/net.v hau_slice scan_out
	cp -r $(BUILD)/hau_slice/synth/stages $(SLICE_EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/hau_slice.yaml > $(SLICE_EQ_DIR)/job.yaml
	cd $(SLICE_EQ_DIR) && $(EQCHECK) --config job.yaml > out/run.log 2>&1 || { tail -n 20 out/run.log; exit 1; }
	@echo "$(SLICE_EQ_NETLIST):"; grep -h "Verdict" $(SLICE_EQ_DIR)/out/run.log
	touch $@

# Installed commands the project runs, and those that the sign-off command calls. The layout tool
# is set in orfs.mk, which is read after this file, so the list is expanded only when used.
PROJECT_COMMANDS = signoff $(GATESYN) $(LAYPNR) poppy $(EQCHECK) openroad yosys verilator klayout \
  magic rumur cc tclsh python3 bc patch

.PHONY: check-tools
check-tools:
	@missing=""; \
	for command in $(PROJECT_COMMANDS); do \
	  command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	test -f $(FLOW_HOME)/Makefile || missing="$$missing $(FLOW_HOME)/Makefile"; \
	if [ -n "$$missing" ]; then echo "Missing:$$missing"; exit 1; fi; \
	echo "All $(words $(PROJECT_COMMANDS)) commands found, and the flow in $(FLOW_HOME)"
