# ============================================================================
# Makefile : reference model tests, testbench vectors, Murphi models
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD   := $(ROOT)/build/model
PYTHON  ?= python3
RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 3
LIMIT   ?= 300

VECTORS := gf_mul.hex gf_inv.hex block_k3.hex

.PHONY: test vectors murphi

test:
	cd $(ROOT) && $(PYTHON) -m unittest discover -s model -v

# Regenerated files are copied over tb/vectors, and the target fails when
# they differ from what was there.
vectors:
	mkdir -p $(BUILD)/vectors
	$(PYTHON) $(ROOT)/model/gen_vectors.py $(BUILD)/vectors
	status=0; \
	for file in $(VECTORS); do \
	  cmp -s $(BUILD)/vectors/$$file $(ROOT)/tb/vectors/$$file || { echo "differs: tb/vectors/$$file"; status=1; }; \
	  cp $(BUILD)/vectors/$$file $(ROOT)/tb/vectors/$$file; \
	done; \
	exit $$status

# ============================================================================
# Murphi
# ============================================================================

# Each run has its own limit and fails when it passes it.
murphi: $(BUILD)/murphi/rx_tracker $(BUILD)/murphi/rx_tracker_reset $(BUILD)/murphi/rx_bank
	cd $(BUILD)/murphi && for model in rx_tracker rx_tracker_reset rx_bank; do \
	  echo "== $$model"; \
	  timeout $(LIMIT) ./$$model > $$model.log 2>&1; status=$$?; \
	  grep -E "states, |cover|error|failed|violated|deadlock" $$model.log | grep -v "^\s*thread"; \
	  [ $$status -eq 0 ] || { echo "$$model: failed (exit $$status)"; exit 1; }; \
	done

$(BUILD)/murphi/%.m: $(ROOT)/model/murphi/%.m
	mkdir -p $(dir $@)
	cp $< $@

# The reset run drops the duplicate and the drain property to fit its limit.
$(BUILD)/murphi/rx_tracker_reset.m: $(ROOT)/model/murphi/rx_tracker.m
	mkdir -p $(dir $@)
	sed -E -e 's/^( *RESETS *: *)[0-9]+;/\11;/' \
	       -e 's/^( *DUPLICATES *: *)[0-9]+;/\10;/' \
	       -e 's/^( *CHECK_DRAIN *: *)[a-z]+;/\1false;/' $< > $@
	grep -q "RESETS *: *1;" $@

$(BUILD)/murphi/%.c: $(BUILD)/murphi/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/murphi/%: $(BUILD)/murphi/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
