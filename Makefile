# ============================================================================
# Makefile : build, test and sign-off entry points of iseran_fec
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 8
CONFIG     := signoff/iseran_fec.toml

.PHONY: all ci lint bench mutants test-model model vectors

all: place

# ============================================================================
# Function
# ============================================================================

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/fakeram7_64x256.sv --top-module iseran_fec

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/mutants

test-model:
	$(MAKE) -C model test

vectors:
	$(MAKE) -C model vectors

model:
	$(MAKE) -C model murphi

# ============================================================================
# Flow
# ============================================================================

include flow/Makefile.inc

# ============================================================================
# Continuous integration
# ============================================================================

ci: test-model vectors mutants ci-flow early check-floorplan
