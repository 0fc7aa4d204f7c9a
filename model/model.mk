# Protocol models, checked with rumur outside CI

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# Broken variants: FAULT value and the beat budget that reaches each error
MODEL_FAULTS := messages:1:2 messages:2:2 messages:3:3 messages:4:2 messages:5:2 \
  pipeline:1:3 pipeline:2:3 pipeline:3:3 pipeline:4:3 pipeline:5:3 pipeline:6:3

.PHONY: model model-faults
.SECONDARY:

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checked)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< -o $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.checked: $(MODEL_BUILD)/%.verifier
	rm -f $@
	( time -p ./$< ) > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -v "^	 thread" $(MODEL_BUILD)/$*.log | tail -n 12
	touch $@

# Each variant must fail with an error trace, else the check itself is broken. A cover that
# is not reached also counts as an error, so a failed check or a violated property is required.
model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	@set -e; for item in $(MODEL_FAULTS); do \
	  name=$${item%%:*}; rest=$${item#*:}; fault=$${rest%%:*}; beats=$${rest#*:}; \
	  variant=$(MODEL_BUILD)/faults/$$name-fault$$fault; \
	  sed -e "s/^  FAULT : 0;/  FAULT : $$fault;/" -e "s/^  BEATS : [0-9]*;/  BEATS : $$beats;/" \
	    $(MODEL_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  FAULT : $$fault;" $$variant.m; \
	  $(RUMUR) $(RUMUR_FLAGS) $$variant.m -o $$variant.c; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
	  if ./$$variant > $$variant.log 2>&1; then \
	    echo "$$name fault $$fault: no error reported"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $$variant.log; \
	  grep -qE "failed|violated" $$variant.log; \
	  echo "$$name fault $$fault: $$(grep -E 'failed|violated' $$variant.log | head -n 1 | sed 's/^[[:space:]]*//')"; \
	done
