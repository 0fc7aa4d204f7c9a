# Equivalence of the narrow top's netlist with the base's (eqcheck), included by the top Makefile

.PHONY: equivalence-narrow equivalence-narrow-bad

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
