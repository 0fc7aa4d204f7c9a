# Kokand-HAU: synthesis, layout, checks and sign-off of hau_slice and hau_top

BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
# --release for a release run
SIGNOFF_FLAGS ?=

.DELETE_ON_ERROR:
.PHONY: all FORCE synth-slice synth-top equivalence-slice early early-slice early-top test ci signoff

all: synth-slice synth-top

comma := ,
space := $(subst ,, )

# Sources of each level, as the sign-off design files list them
design_files = $(filter-out rtl/memory/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SLICE_RTL := $(call design_files,designs/hau_slice.json)
TOP_RTL := $(call design_files,design.json)

# Late change of the any-hit bins' timeout, made in the metal layers of the narrow outline: patches
# of the frozen RTL and testbench, applied to copies from which the level's design file is written
METAL := $(BUILD)/hau_top_metal
METAL_SOURCES := $(METAL)/src
METAL_PATCHES := eco/idle_timeout.rtl.patch eco/idle_timeout.tb.patch
METAL_DESIGN := $(METAL)/design.json
METAL_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(METAL_PATCHES))
METAL_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(METAL_PATCHED)),$(METAL_SOURCES)/$(file),$(file)))

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds a
# hash of the input files and of the tool versions, and is rewritten only when that hash moves.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include tools/equivalence.mk
-include tools/orfs.mk
-include model/model.mk

# Synthesis
synth-slice: $(BUILD)/hau_slice/synth/synth.v
synth-top: $(BUILD)/hau_top/synth/synth.v

# Equivalence of the slice's last netlist with the RTL
equivalence-slice: $(SLICE_EQUIVALENCE)

# Constraints and taps of every level, on the placed DEF where it exists
early: early-slice early-top

early-slice: synth-slice
	$(SIGNOFF) run signoff/hau_slice.toml -j $(SIGNOFF_JOBS) --early $(firstword $(wildcard $(BUILD)/hau_slice/place/placed.def) $(BUILD)/hau_slice/synth/synth.v)

early-top: synth-top
	$(SIGNOFF) run signoff/hau_top.toml -j $(SIGNOFF_JOBS) --early $(firstword $(wildcard $(BUILD)/hau_top/place/placed.def) $(BUILD)/hau_top/synth/synth.v)

# Testbench runs in the simulator and in Verilator
test:
	tests/run_bench.sh

# Continuous integration: sources, bench, mutants and coverage (the top's draw covers the slices' RTL too),
# the slice through global placement, the floorplan check and its bad input, equivalence of the
# placed slice netlist, and the early constraint check of both levels
ci:
	$(SIGNOFF) run signoff/hau_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-hau_slice
	$(SIGNOFF) run signoff/hau_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-hau_top
	$(MAKE) place-slice
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equivalence-slice
	$(MAKE) early

# Every level from a clean checkout, the slice first because the top reads its views, the metal-only
# change last because it starts from the narrow outline, then the own checks. A failing level does not stop the rest, and the target fails at the end.
signoff:
	$(MAKE) final-slice views-slice
	@failed=""; \
	$(SIGNOFF) run signoff/hau_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed hau_slice"; \
	$(MAKE) final-top $(TOP_PINS) || exit 1; \
	$(SIGNOFF) run signoff/hau_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed hau_top"; \
	$(MAKE) --no-print-directory equivalence-top || failed="$$failed equivalence-top"; \
	$(MAKE) narrow-final $(NARROW_PINS) || exit 1; \
	$(SIGNOFF) run signoff/hau_top_narrow.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed hau_top_narrow"; \
	$(MAKE) --no-print-directory equivalence-narrow || failed="$$failed equivalence-narrow"; \
	$(MAKE) metal-final $(METAL_DESIGN) $(METAL)/synth/synth.v $(METAL_PINS) || exit 1; \
	$(SIGNOFF) run signoff/hau_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed hau_top_metal"; \
	$(MAKE) --no-print-directory equivalence-metal || failed="$$failed equivalence-metal"; \
	$(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; \
	$(MAKE) --no-print-directory check-own || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "Sign-off failed:$$failed"; exit 1; fi; \
	echo "No level failed sign-off (each verdict above is PASS, or OPEN on the pending list's items alone); the proofs of the base top and the metal-only change against their RTL, the narrow outline's equivalence, the pins and the own checks passed"

# Own sign-off checks
OWN := $(BUILD)/own
SLICE_NETLIST := $(BUILD)/hau_slice/final/final.v
last_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/place/placed.v $(BUILD)/$(1)/synth/synth.v) $(BUILD)/$(1)/final/final.v)

# Outlines of the top whose layout the checks read: the base, and the narrow outline and the metal-only
# change as soon as any of their final files exists, so that a missing one fails rather than drops
# the outline
TOP_OUTLINES ?= hau_top $(if $(wildcard $(BUILD)/hau_top_narrow/final/final.*),hau_top_narrow) \
  $(if $(wildcard $(BUILD)/hau_top_metal/final/final.*),hau_top_metal)

.PHONY: check-own check-own-bad check-reset check-vt check-scan check-scan-slice \
  check-scan-top check-reset-bad check-vt-bad check-scan-bad check-ir-split check-ir-split-bad \
  check-launcher-reset check-launcher-reset-bad

check-own:
	@failed=""; \
	for target in check-reset check-launcher-reset check-vt check-scan check-flat clock-groups check-floorplan check-ir-split spare-cells; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

check-own-bad: check-reset-bad check-launcher-reset-bad check-vt-bad check-scan-bad check-flat-bad check-floorplan-bad check-ir-split-bad \
  clock-pins-bad clock-groups-bad spare-cells-bad

# Four-state reset, on the RTL, with the routed slice netlist in the top's RTL, and on each top
# outline's routed netlist with the slice netlist in it
check-reset:
	@failed=0; \
	signoff/check_reset.sh $(OWN)/reset-rtl || failed=1; \
	signoff/check_reset.sh $(OWN)/reset-slice-netlist --slice-netlist $(SLICE_NETLIST) || failed=1; \
	$(foreach outline,$(TOP_OUTLINES),signoff/check_reset.sh $(OWN)/reset-$(outline)-netlist \
	  --slice-netlist $(SLICE_NETLIST) --top-netlist $(BUILD)/$(outline)/final/final.v || failed=1;) \
	exit $$failed

# The launcher's reset registers under a core reset in mid-traffic with ahit_ready held low, on
# the RTL. The bad input puts the queue's valid and last flags behind the entry gates.
check-launcher-reset:
	tests/run_launcher_reset.sh $(OWN)/launcher-reset rtl

check-launcher-reset-bad:
	rm -rf $(OWN)/launcher-reset-bad && mkdir -p $(OWN)/launcher-reset-bad && cp -r rtl $(OWN)/launcher-reset-bad/rtl
	patch -s -d $(OWN)/launcher-reset-bad -p1 < tests/cases/launcher_queue_reset_gated.patch
	@if tests/run_launcher_reset.sh $(OWN)/launcher-reset-bad $(OWN)/launcher-reset-bad/rtl; then \
	  echo "The launcher reset bench passed the queue flags behind the entry gates"; exit 1; fi
	@grep -q "ahit_valid is 1 after a reset edge in mid-traffic" $(OWN)/launcher-reset-bad/run.log \
	  || { echo "The launcher reset bench failed, but not on ahit_valid in the reset"; exit 1; }
	@echo "The launcher reset bench refused the queue flags behind the entry gates, as it must"

# chit_valid without its reset, in the RTL and in the base top's netlist
check-reset-bad:
	rm -rf $(OWN)/reset-bad && mkdir -p $(OWN)/reset-bad && cp -r rtl $(OWN)/reset-bad/rtl
	patch -s -d $(OWN)/reset-bad -p1 < tests/cases/reset_chit_valid_unreset.patch
	@if signoff/check_reset.sh $(OWN)/reset-bad --rtl $(OWN)/reset-bad/rtl; then \
	  echo "The reset check passed chit_valid without its reset"; exit 1; fi
	@grep -q "^UNKNOWN chit_valid in" $(OWN)/reset-bad/reset_xcheck.log \
	  || { echo "The reset check failed, but not on chit_valid"; exit 1; }
	rm -rf $(OWN)/reset-bad-netlist && mkdir -p $(OWN)/reset-bad-netlist
	python3 tests/cases/reset_cut_in_netlist.py $(BUILD)/hau_top/final/final.v \
	  $(OWN)/reset-bad-netlist/input.v chit_valid
	@if signoff/check_reset.sh $(OWN)/reset-bad-netlist --slice-netlist $(SLICE_NETLIST) \
	    --top-netlist $(OWN)/reset-bad-netlist/input.v; then \
	  echo "The reset check passed a top netlist with chit_valid's reset cut"; exit 1; fi
	@grep -q "^UNKNOWN chit_valid in" $(OWN)/reset-bad-netlist/reset_xcheck.log \
	  || { echo "The reset check failed on the top netlist, but not on chit_valid"; exit 1; }
	@echo "The reset check refused chit_valid without its reset, in the RTL and in the top netlist, as it must"

# SLVT share of each level's last netlist, and of the narrow outline's final one
top_netlist = $(if $(filter hau_top,$(1)),$(call last_netlist,hau_top),$(BUILD)/$(1)/final/final.v)

check-vt:
	@mkdir -p $(OWN)
	@failed=""; \
	python3 signoff/check_vt.py hau_slice $(call last_netlist,hau_slice) --report $(OWN)/vt-hau_slice.txt || failed="$$failed hau_slice"; \
	$(foreach outline,$(TOP_OUTLINES),python3 signoff/check_vt.py hau_top $(call top_netlist,$(outline)) \
	  --report $(OWN)/vt-$(outline).txt || failed="$$failed $(outline)";) \
	if [ -n "$$failed" ]; then echo "SLVT share failed:$$failed"; exit 1; fi

check-vt-bad:
	@mkdir -p $(OWN)
	@if python3 signoff/check_vt.py hau_slice tests/cases/vt_slvt_over_limit.v --report $(OWN)/vt-bad.txt; then \
	  echo "The Vt check passed a netlist with 30% SLVT cells"; exit 1; fi
	@grep -q "SLVT share 30.00% is over 28%" $(OWN)/vt-bad.txt \
	  || { echo "The Vt check failed, but not on the SLVT share"; exit 1; }
	@echo "The Vt check refused 30% SLVT cells, as it must"

# Scan shift through every chain of the routed netlists
check-scan:
	@failed=0; \
	$(MAKE) --no-print-directory check-scan-slice || failed=1; \
	$(MAKE) --no-print-directory check-scan-top || failed=1; \
	exit $$failed

check-scan-slice:
	python3 signoff/check_scan.py hau_slice $(SLICE_NETLIST) --out $(OWN)/scan-hau_slice

check-scan-top:
	@failed=""; \
	$(foreach outline,$(TOP_OUTLINES),python3 signoff/check_scan.py hau_top $(BUILD)/$(outline)/final/final.v \
	  --submodule $(SLICE_NETLIST) --out $(OWN)/scan-$(outline) || failed="$$failed $(outline)";) \
	if [ -n "$$failed" ]; then echo "Scan shift failed:$$failed"; exit 1; fi

check-scan-bad:
	@mkdir -p $(OWN)/scan-bad-cut $(OWN)/scan-bad-enable
	python3 tests/cases/scan_break_chain.py $(SLICE_NETLIST) $(OWN)/scan-bad-cut/input.v cut
	@if python3 signoff/check_scan.py hau_slice $(OWN)/scan-bad-cut/input.v --out $(OWN)/scan-bad-cut; then \
	  echo "The scan check passed a cut chain"; exit 1; fi
	@grep -q "chain [0-9]* is cut after" $(OWN)/scan-bad-cut/scan.txt \
	  || { echo "The scan check failed, but not on the cut link"; exit 1; }
	python3 tests/cases/scan_break_chain.py $(SLICE_NETLIST) $(OWN)/scan-bad-enable/input.v enable
	@if python3 signoff/check_scan.py hau_slice $(OWN)/scan-bad-enable/input.v --out $(OWN)/scan-bad-enable; then \
	  echo "The scan check passed a flop that does not shift"; exit 1; fi
	@grep -q "chain [0-9]*: [0-9]* of [0-9]* bits wrong" $(OWN)/scan-bad-enable/scan.txt \
	  || { echo "The scan check failed, but not in the shift"; exit 1; }
	@echo "The scan check refused the cut link and the flop that does not shift, as it must"

# Static IR drop of the slice and of each top outline added per rail, from full sign-off reports of
# the layouts on disk. A report can be replaced by another run's, e.g.
# make check-ir-split SIGNOFF_REPORT_hau_top=/path/report.json
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/hau_slice/report.json
SIGNOFF_REPORT_hau_top ?= $(BUILD)/signoff/hau_top/report.json
SIGNOFF_REPORT_hau_top_narrow ?= $(BUILD)/signoff/hau_top_narrow/report.json

check-ir-split:
	@mkdir -p $(OWN)
	@failed=""; \
	$(foreach outline,$(TOP_OUTLINES),python3 signoff/check_ir_split.py $(SLICE_SIGNOFF_REPORT) \
	  $(or $(SIGNOFF_REPORT_$(outline)),$(BUILD)/signoff/$(outline)/report.json) --outline $(outline) \
	  --slice-layout $(BUILD)/hau_slice/final/final.def --top-layout $(BUILD)/$(outline)/final/final.def \
	  --report $(OWN)/ir-split-$(outline).txt || failed="$$failed $(outline)";) \
	if [ -n "$$failed" ]; then echo "IR split failed:$$failed"; exit 1; fi

# A top report with 2.5% on VDD, which the slice's drop takes over 3%
check-ir-split-bad:
	@mkdir -p $(OWN)
	@if python3 signoff/check_ir_split.py $(SLICE_SIGNOFF_REPORT) tests/cases/ir_split_top_vdd_over.json \
	    --report $(OWN)/ir-split-bad.txt > /dev/null; then \
	  echo "The IR split passed a top with 2.9% on VDD"; exit 1; fi
	@grep "IR SPLIT FAIL" $(OWN)/ir-split-bad.txt
	@grep -q -E "^IR SPLIT FAIL: VDD: slice [0-9.]+% \+ top 2\.900% = [0-9.]+%, over 3%$$" $(OWN)/ir-split-bad.txt \
	  || { echo "The IR split failed, but not on the VDD sum"; exit 1; }
	@echo "The IR split refused a top with 2.9% on VDD, as it must"

# Patched copies and the design file of the metal-only change
.PHONY: metal-design
metal-design: $(METAL_DESIGN)

$(METAL)/sources.sha256: FORCE
	$(call content_stamp,design.json $(METAL_PATCHED) $(METAL_PATCHES) eco/design.py,true)

$(METAL_DESIGN): $(METAL)/sources.sha256
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	tar -cf - $(METAL_PATCHED) | tar -xf - -C $(METAL_SOURCES)
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCES) < $$patch || exit 1; done
	python3 eco/design.py design.json $(METAL_SOURCES) $(METAL_PATCHES) "+test=idle" > $@

# Pin files of the top's two outlines, and the narrow outline's pins against the base
.PHONY: check-pins check-pins-bad
PIN_WRITER := signoff/write_pins.tcl
PIN_COMPARE := signoff/compare_pins.tcl
TOP_PINS := $(BUILD)/hau_top/final/hau_top.pins
NARROW_PINS := $(BUILD)/hau_top_narrow/final/hau_top_narrow.pins
METAL_PINS := $(BUILD)/hau_top_metal/final/hau_top_metal.pins
PINS_BAD := $(OWN)/pins-bad

# The metal-only change joins the pin check as soon as any of its final files exists
METAL_OUTLINE := $(if $(wildcard $(BUILD)/hau_top_metal/final/final.*),hau_top_metal)

$(BUILD)/hau_top/final/hau_top.pins: $(BUILD)/hau_top/final/final.def $(PIN_WRITER)
	tclsh $(PIN_WRITER) $< $@

$(BUILD)/hau_top_narrow/final/hau_top_narrow.pins: $(BUILD)/hau_top_narrow/final/final.def $(PIN_WRITER)
	tclsh $(PIN_WRITER) $< $@

$(BUILD)/hau_top_metal/final/hau_top_metal.pins: $(BUILD)/hau_top_metal/final/final.def $(PIN_WRITER)
	tclsh $(PIN_WRITER) $< $@

# The metal-only change keeps the narrow outline's pins exactly: the files agree below the line that
# names their DEF.
check-pins: $(TOP_PINS) $(NARROW_PINS) $(if $(METAL_OUTLINE),$(METAL_PINS))
	@mkdir -p $(OWN)
	@failed=0; \
	tclsh $(PIN_COMPARE) $(TOP_PINS) $(NARROW_PINS) $(NARROW_STRIP_UM) | tee $(OWN)/pins.txt || failed=1; \
	if [ -n "$(METAL_OUTLINE)" ]; then \
	  if cmp -s <(tail -n +2 $(NARROW_PINS)) <(tail -n +2 $(METAL_PINS)); then \
	    echo "The metal-only change keeps every pin of the narrow outline" | tee -a $(OWN)/pins.txt; \
	  else echo "FAIL: the metal-only change's pins differ from the narrow outline's" | tee -a $(OWN)/pins.txt; failed=1; fi; \
	fi; \
	for pair in views/hau_top.pins:$(TOP_PINS) views/hau_top_narrow.pins:$(NARROW_PINS) \
	    $(if $(METAL_OUTLINE),views/hau_top_metal.pins:$(METAL_PINS)); do \
	  committed=$${pair%%:*}; built=$${pair#*:}; \
	  if [ ! -f $$committed ]; then echo "$$committed is not committed"; failed=1; \
	  elif ! cmp -s $$committed $$built; then echo "$$committed differs from $$built"; failed=1; fi; \
	done; \
	if [ $$failed != 0 ]; then echo "The pin check failed"; exit 1; fi; \
	echo "The narrow outline keeps the base's pins, and the committed pin files are current"

check-pins-bad: $(TOP_PINS) $(NARROW_PINS)
	@mkdir -p $(PINS_BAD)
	tclsh tests/cases/pins_break_narrow.tcl $(NARROW_PINS) $(PINS_BAD)/north.pins north
	@if tclsh $(PIN_COMPARE) $(TOP_PINS) $(PINS_BAD)/north.pins $(NARROW_STRIP_UM) > $(PINS_BAD)/north.txt; then \
	  echo "The pin comparison passed a north pin moved by one track"; exit 1; fi
	@grep -q "^FAIL: north pin .* differs: base " $(PINS_BAD)/north.txt \
	  || { echo "The pin comparison failed, but not on the moved north pin"; exit 1; }
	tclsh tests/cases/pins_break_narrow.tcl $(NARROW_PINS) $(PINS_BAD)/swap.pins swap
	@if tclsh $(PIN_COMPARE) $(TOP_PINS) $(PINS_BAD)/swap.pins $(NARROW_STRIP_UM) > $(PINS_BAD)/swap.txt; then \
	  echo "The pin comparison passed two swapped east pins"; exit 1; fi
	@grep -q "^FAIL: east order differs at pin " $(PINS_BAD)/swap.txt \
	  || { echo "The pin comparison failed, but not on the east order"; exit 1; }
	tclsh tests/cases/pins_break_narrow.tcl $(NARROW_PINS) $(PINS_BAD)/east.pins east
	@if tclsh $(PIN_COMPARE) $(TOP_PINS) $(PINS_BAD)/east.pins $(NARROW_STRIP_UM) > $(PINS_BAD)/east.txt; then \
	  echo "The pin comparison passed an east pin with its own shift"; exit 1; fi
	@grep -q "^FAIL: east pins moved by 2 different shifts in x" $(PINS_BAD)/east.txt \
	  || { echo "The pin comparison failed, but not on the east shift"; exit 1; }
	@for fault in no_section unparsed_entry count_short; do \
	  if tclsh $(PIN_WRITER) tests/cases/pins_$$fault.def $(PINS_BAD)/$$fault.pins 2> $(PINS_BAD)/$$fault.txt; then \
	    echo "The pin writer passed tests/cases/pins_$$fault.def"; exit 1; fi; \
	done
	@grep -q "no PINS section" $(PINS_BAD)/no_section.txt \
	  || { echo "The pin writer failed, but not on the missing PINS section"; exit 1; }
	@grep -q "pin opreq_valid: unparsed placement" $(PINS_BAD)/unparsed_entry.txt \
	  || { echo "The pin writer failed, but not on the unparsed pin"; exit 1; }
	@grep -q "the PINS count line says 3, the section holds 2 pins" $(PINS_BAD)/count_short.txt \
	  || { echo "The pin writer failed, but not on the pin count"; exit 1; }
	@echo "The pin comparison refused the moved north pin, the swapped and the shifted east pin, and the pin writer each broken DEF, as they must"

# Spare cell clusters of every routed level, against the plan and the places listed at placement
.PHONY: spare-cells spare-cells-bad
SPARES ?= $(OWN)/spares
SPARE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS := $(foreach vt,R L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach size,128x64 64x64 32x46,$(SPARE_LEF_DIR)/fakeregfile_$(size).lef)
SPARE_TOP_LEFS := $(SPARE_LEFS) $(BUILD)/hau_slice/views/hau_slice.lef
SLICE_SPARES := $(BUILD)/hau_slice/reports/spare_cells.tsv
TOP_SPARES := $(BUILD)/hau_top/reports/spare_cells.tsv

# LEVEL, DEF, placed list, LEF files, report, and --eco for the metal-only change
report_spares = python3 flow/report_spares.py --level $(1) --def $(2) --placed $(3) --plan flow/spare_cells.plan \
  $(addprefix --lef ,$(4)) --out $(5) $(6)

spare-cells:
	@mkdir -p $(SPARES)
	@failed=""; \
	$(call report_spares,hau_slice,$(BUILD)/hau_slice/final/final.def,$(SLICE_SPARES),$(SPARE_LEFS),$(SPARES)/hau_slice.txt) \
	  || failed="$$failed hau_slice"; \
	$(foreach outline,$(TOP_OUTLINES),$(call report_spares,$(outline),$(BUILD)/$(outline)/final/final.def,\
	  $(TOP_SPARES),$(SPARE_TOP_LEFS),$(SPARES)/$(outline).txt,$(if $(filter hau_top_metal,$(outline)),--eco)) \
	  || failed="$$failed $(outline)";) \
	if [ -n "$$failed" ]; then echo "Spare cells failed:$$failed (reports in $(SPARES))"; exit 1; fi

# The routed slice with one spare input off its tie net, and without one whole cluster
spare-cells-bad:
	@mkdir -p $(SPARES)/bad
	python3 tests/cases/spare_open_input.py $(BUILD)/hau_slice/final/final.def $(SPARES)/bad/open_input.def \
	  > $(SPARES)/bad/open_input.pin
	@if $(call report_spares,hau_slice,$(SPARES)/bad/open_input.def,$(SLICE_SPARES),$(SPARE_LEFS),\
	    $(SPARES)/bad/open_input.txt) > /dev/null; then \
	  echo "The spare cell report passed a spare gate with an open input"; exit 1; fi
	@grep -qx "FAIL open input: $$(cat $(SPARES)/bad/open_input.pin) is on no net" $(SPARES)/bad/open_input.txt \
	  || { echo "The spare cell report failed, but not on the open input"; exit 1; }
	python3 tests/cases/spare_drop_cluster.py $(BUILD)/hau_slice/final/final.def $(SPARES)/bad/drop_cluster.def \
	  > $(SPARES)/bad/drop_cluster.name
	@if $(call report_spares,hau_slice,$(SPARES)/bad/drop_cluster.def,$(SLICE_SPARES),$(SPARE_LEFS),\
	    $(SPARES)/bad/drop_cluster.txt) > /dev/null; then \
	  echo "The spare cell report passed a slice without one cluster"; exit 1; fi
	@grep -qx "FAIL cluster $$(cat $(SPARES)/bad/drop_cluster.name): none of its [0-9]* cells is in the DEF" \
	    $(SPARES)/bad/drop_cluster.txt \
	  && grep -qE "^FAIL clusters: [0-9]+ in the DEF, the plan's grid gives [0-9]+$$" $(SPARES)/bad/drop_cluster.txt \
	  || { echo "The spare cell report failed, but not on the missing cluster"; exit 1; }
	@echo "The spare cell report refused the open spare input and the missing cluster, as it must"
