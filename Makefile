# Kokand-HAU: synthesis, layout, checks and sign-off of hau_slice and hau_top

BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4

.DELETE_ON_ERROR:
.PHONY: all FORCE synth-slice synth-top eqcheck-slice early early-slice early-top test ci signoff

all: synth-slice synth-top

comma := ,
space := $(subst ,, )

# Sources of each level, as the sign-off design files list them
design_files = $(filter-out rtl/memory/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SLICE_RTL := $(call design_files,designs/hau_slice.json)
TOP_RTL := $(call design_files,design.json)

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds a
# hash of the input files and of the tool versions, and is rewritten only when that hash moves.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
-include tools/orfs.mk
-include model/model.mk

# Synthesis
synth-slice: $(BUILD)/hau_slice/synth/synth.v
synth-top: $(BUILD)/hau_top/synth/synth.v

# Equivalence of the slice's last netlist with the RTL
eqcheck-slice: $(BUILD)/hau_slice/eqcheck/passed

# Constraints and taps of every level, on the placed DEF where it exists
early: early-slice early-top

early-slice: synth-slice
	$(SIGNOFF) run signoff/hau_slice.toml -j $(SIGNOFF_JOBS) --early $(firstword $(wildcard $(BUILD)/hau_slice/place/placed.def) $(BUILD)/hau_slice/synth/synth.v)

early-top: synth-top
	$(SIGNOFF) run signoff/hau_top.toml -j $(SIGNOFF_JOBS) --early $(firstword $(wildcard $(BUILD)/hau_top/place/placed.def) $(BUILD)/hau_top/synth/synth.v)

# Testbench runs in the simulator and in Verilator
test:
	tests/run_bench.sh

# Continuous integration: sources, bench and mutants (the top's draw covers the slices' RTL too),
# the slice through global placement, the floorplan check and its bad input, equivalence of the
# placed slice netlist, and the early constraint check of both levels
ci:
	$(SIGNOFF) run signoff/hau_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-hau_slice
	$(SIGNOFF) run signoff/hau_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-hau_top
	$(MAKE) place-slice
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) eqcheck-slice
	$(MAKE) early

# Every level from a clean checkout, the slice first because the top reads its views
signoff:
	$(MAKE) final-slice views-slice
	$(SIGNOFF) run signoff/hau_slice.toml -j $(SIGNOFF_JOBS)
	$(MAKE) final-top
	$(SIGNOFF) run signoff/hau_top.toml -j $(SIGNOFF_JOBS)
