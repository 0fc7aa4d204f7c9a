# Equivalence of the top's netlists (eqcheck), included by the top Makefile

.PHONY: equivalence-top equivalence-top-bad equivalence-narrow equivalence-narrow-bad equivalence-metal

TOP_EQ_NETLIST ?= $(BUILD)/hau_top/final/final.v
TOP_EQ_SYNTH ?= $(BUILD)/hau_top/synth
TOP_EQ_SLICE_LIB ?= $(BUILD)/hau_slice/views/hau_slice_ss.lib
TOP_EQ_DIR ?= $(shell readlink -f $(BUILD))/hau_top/eqcheck
TOP_EQ_BAD_DIR ?= $(shell readlink -f $(BUILD))/hau_top/eqcheck-bad
TOP_EQ_INPUTS = $(TOP_EQ_NETLIST) $(TOP_EQ_SYNTH)/synth.v $(TOP_EQ_SLICE_LIB)
TOP_EQ_SCRIPTS = tools/eqcheck/hau_top.yaml tools/eqcheck/remove_port.tcl tools/eqcheck/compare_points.tcl

# The base netlist against the RTL, with the slices (through their slow view) and the register
# files as boxes compared at their pins. scan_en is held at 0 and scan_out is taken off both sides.
# The AXI clock comes out of the RTL's own clock gate on clk in both designs, so clk is the only
# clock input and the control rule can stay on.
# hints.lec is left out of the stages: the middle netlists that it names hold the slice as a stub
# module, which the checker will not take beside the slice's Liberty cell, and eqcheck open stops
# on it. The ladder of the stages is what the proof uses.
# A job's folder, netlist, and optionally the RTL and the synthesis whose stages guide the proof
define top_eq_job
	rm -rf $(1)/in $(1)/out
	mkdir -p $(1)/in $(1)/out
	cp $(TOP_EQ_SLICE_LIB) $(1)/in/hau_slice_ss.lib
	$(GATESYN) ref --top hau_top $(addprefix --lib ,$(SLOW_LIBS) $(REGFILE_LIBS) $(1)/in/hau_slice_ss.lib) \
	  --blackbox hau_slice --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(3),$(TOP_RTL)) \
	  > $(1)/out/ref.log 2>&1 || { tail -n 20 $(1)/out/ref.log; exit 1; }
	tclsh tools/eqcheck/remove_port.tcl $(2) $(1)/in/net.v hau_top scan_out
	cp -r $(or $(4),$(TOP_EQ_SYNTH))/stages $(1)/in/stages
	rm -f $(1)/in/stages/hints.lec
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY), 'in/hau_slice_ss.lib'|" tools/eqcheck/hau_top.yaml > $(1)/job.yaml
endef

# Proof of the base netlist
# Only exit 0 with every compare point compared passes. On a miss, eqcheck open runs the search
# again, up to the same budget, to list the points that stay open and why, because the report
# names none when the budget runs out.
equivalence-top: $(TOP_EQ_DIR)/passed

$(TOP_EQ_DIR)/inputs.sha256: FORCE $(TOP_EQ_INPUTS)
	$(call content_stamp,$(TOP_RTL) $(TOP_EQ_INPUTS) $(sort $(wildcard $(TOP_EQ_SYNTH)/stages/*)) \
	  $(SLOW_LIBS) $(REGFILE_LIBS) $(TOP_EQ_SCRIPTS),$(GATESYN) --version; $(EQCHECK) --version)

# A job's run in its folder, for the netlist named
define top_eq_prove
	@cd $(1) || exit 1; \
	start=$$(date +%s); $(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$?; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict" out/run.log || tail -n 20 out/run.log; \
	tclsh $(CURDIR)/tools/eqcheck/compare_points.tcl out/report.json $$status > out/points.txt; decided=$$?; \
	cat out/points.txt; \
	if [ $$decided -ne 0 ]; then \
	  echo "Points left open (eqcheck open, full list in $(1)/out/open.log):"; \
	  $(EQCHECK) open --config job.yaml out/open.txt > out/open.log 2>&1; \
	  grep -v "search is at work" out/open.log | cut -c 1-2000; \
	  exit 1; \
	fi
endef

$(TOP_EQ_DIR)/passed: $(TOP_EQ_DIR)/inputs.sha256
	rm -f $@
	$(call top_eq_job,$(TOP_EQ_DIR),$(TOP_EQ_NETLIST))
	$(call top_eq_prove,$(TOP_EQ_DIR),$(TOP_EQ_NETLIST))
	touch $@

# The metal-only change's netlist against the RTL with the late change, guided by that RTL's synthesis
.PHONY: equivalence-metal
METAL_EQ_NETLIST ?= $(BUILD)/hau_top_metal/final/final.v
METAL_EQ_DIR ?= $(shell readlink -f $(BUILD))/hau_top_metal/eqcheck
METAL_EQ_INPUTS = $(METAL_EQ_NETLIST) $(METAL)/synth/synth.v $(TOP_EQ_SLICE_LIB)

equivalence-metal: $(METAL_EQ_DIR)/passed

METAL_EQ_REGISTERS := eco/idle_timeout.registers

$(METAL_EQ_DIR)/inputs.sha256: FORCE $(METAL_EQ_INPUTS)
	$(call content_stamp,$(METAL_RTL) $(METAL_EQ_INPUTS) $(sort $(wildcard $(METAL)/synth/stages/*)) \
	  $(SLOW_LIBS) $(REGFILE_LIBS) $(TOP_EQ_SCRIPTS) tools/eqcheck/rename_cells.tcl $(METAL_EQ_REGISTERS),$(GATESYN) --version; $(EQCHECK) --version)

# The spare flops that hold the change's registers take those registers' synthesized names first
$(METAL_EQ_DIR)/passed: $(METAL_EQ_DIR)/inputs.sha256
	rm -f $@
	mkdir -p $(METAL_EQ_DIR)-netlist
	tclsh tools/eqcheck/rename_cells.tcl $(METAL_EQ_NETLIST) $(METAL_EQ_DIR)-netlist/final.v $(METAL_EQ_REGISTERS)
	$(call top_eq_job,$(METAL_EQ_DIR),$(METAL_EQ_DIR)-netlist/final.v,$(METAL_RTL),$(METAL)/synth)
	$(call top_eq_prove,$(METAL_EQ_DIR),$(METAL_EQ_NETLIST))
	touch $@

# The same proof with the buffer before the chit_valid port turned into an inverter, which must
# end as a difference that names the port. A gate inverted before a register leaves the checker,
# whose registers are not paired, without a relation between them (exit 2) or with a difference
# elsewhere, in about 5 to 10 minutes.
equivalence-top-bad: $(TOP_EQ_INPUTS)
	mkdir -p $(TOP_EQ_BAD_DIR)
	python3 tests/cases/output_driver_inverted.py $(TOP_EQ_NETLIST) $(TOP_EQ_BAD_DIR)/inverted.v chit_valid > $(TOP_EQ_BAD_DIR)/change.txt
	@head -n 1 $(TOP_EQ_BAD_DIR)/change.txt
	$(call top_eq_job,$(TOP_EQ_BAD_DIR),$(TOP_EQ_BAD_DIR)/inverted.v)
	@cd $(TOP_EQ_BAD_DIR) || exit 1; \
	start=$$(date +%s); $(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$?; \
	echo "inverted.v: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict" out/run.log || tail -n 20 out/run.log; \
	tclsh $(CURDIR)/tools/eqcheck/compare_points.tcl out/report.json $$status > out/points.txt; \
	cat out/points.txt; \
	if [ $$status -ne 1 ]; then echo "The equivalence check ended with exit $$status on the inverted port driver, not 1"; exit 1; fi
	@port="$$(sed -n 's/^broken: //p' $(TOP_EQ_BAD_DIR)/change.txt)"; \
	grep -h "differ" $(TOP_EQ_BAD_DIR)/out/run.log $(TOP_EQ_BAD_DIR)/out/points.txt | grep -qw -- "$$port" \
	  || { echo "The equivalence check found a difference, but did not name $$port"; exit 1; }; \
	echo "The equivalence check refused the inverted driver of $$port, as it must"

# Narrow netlist against the base's
NARROW_EQ_NETLIST ?= $(BUILD)/hau_top_narrow/final/final.v
NARROW_EQ_BASE ?= $(BUILD)/hau_top/final/final.v
NARROW_EQ_SLICE_LIB ?= $(BUILD)/hau_slice/views/hau_slice_ss.lib
NARROW_EQ_DIR ?= $(shell readlink -f $(BUILD))/hau_top_narrow/eqcheck
NARROW_EQ_BAD_DIR ?= $(shell readlink -f $(BUILD))/hau_top_narrow/eqcheck-bad
NARROW_EQ_INPUTS = $(NARROW_EQ_BASE) $(NARROW_EQ_NETLIST) $(NARROW_EQ_SLICE_LIB)

# The ECO only buffers, resizes and swaps Vt, so the job pairs every register by name and compares
# all its pins (D, SI, SE and CLK) from the first cycle. The scan chains are compared as they are,
# with scan_en left free. The slices and register files are boxes compared at their pins, the
# slices through their slow view. The view is copied into in/ beside the netlists, because the
# checker refuses a path through the build link and inputs in its own folder.
define narrow_eq_job
	rm -rf $(1)/in $(1)/out
	mkdir -p $(1)/in $(1)/out
	cp $(NARROW_EQ_BASE) $(1)/in/base.v
	cp $(2) $(1)/in/narrow.v
	cp $(NARROW_EQ_SLICE_LIB) $(1)/in/hau_slice_ss.lib
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY), 'in/hau_slice_ss.lib'|" tools/eqcheck/hau_top_narrow.yaml > $(1)/job.yaml
endef

# Proof of the narrow netlist
equivalence-narrow: $(NARROW_EQ_DIR)/passed

$(NARROW_EQ_DIR)/inputs.sha256: FORCE $(NARROW_EQ_INPUTS)
	$(call content_stamp,$(NARROW_EQ_INPUTS) $(SLOW_LIBS) $(REGFILE_LIBS) tools/eqcheck/hau_top_narrow.yaml,$(EQCHECK) --version)

$(NARROW_EQ_DIR)/passed: $(NARROW_EQ_DIR)/inputs.sha256
	rm -f $@
	$(call narrow_eq_job,$(NARROW_EQ_DIR),$(NARROW_EQ_NETLIST))
	cd $(NARROW_EQ_DIR) && $(EQCHECK) --config job.yaml > out/run.log 2>&1 || { tail -n 20 out/run.log; exit 1; }
	@echo "$(NARROW_EQ_NETLIST):"; grep -h "Verdict" $(NARROW_EQ_DIR)/out/run.log
	touch $@

# The same proof with one gate before a merger register inverted, which must fail on that register
equivalence-narrow-bad: $(NARROW_EQ_INPUTS)
	mkdir -p $(NARROW_EQ_BAD_DIR)
	python3 tests/cases/merger_gate_inverted.py $(NARROW_EQ_NETLIST) $(NARROW_EQ_BAD_DIR)/inverted.v > $(NARROW_EQ_BAD_DIR)/change.txt
	@head -n 1 $(NARROW_EQ_BAD_DIR)/change.txt
	$(call narrow_eq_job,$(NARROW_EQ_BAD_DIR),$(NARROW_EQ_BAD_DIR)/inverted.v)
	@cd $(NARROW_EQ_BAD_DIR) || exit 1; $(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$?; \
	grep -h "Verdict" out/run.log; \
	if [ $$status -ne 1 ]; then echo "The equivalence check ended with exit $$status on the inverted gate, not 1"; exit 1; fi
	@point="$$(sed -n 's/^broken: //p' $(NARROW_EQ_BAD_DIR)/change.txt)"; \
	grep -h "points that differ" $(NARROW_EQ_BAD_DIR)/out/run.log | grep -qF " $$point:data" \
	  || { echo "The equivalence check failed, but did not name $$point"; exit 1; }; \
	echo "The equivalence check refused the inverted gate before $$point, as it must"
