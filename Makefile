# ============================================================================
# Makefile : build, test and sign-off entry points of iseran_fec
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 12
CONFIG     := signoff/iseran_fec.toml

.PHONY: all ci ci-parallel ci-layout lint bench mutants function test-model model vectors

all: place

# ============================================================================
# Function
# ============================================================================

# The clock-gate cell gets a port-only stand-in, enough for lint
build/lint/icg_cell.sv:
	mkdir -p build/lint
	printf 'module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > $@

lint: build/lint/icg_cell.sv
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME \
	  build/lint/icg_cell.sv \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/fakeram7_64x256.sv --top-module iseran_fec

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/mutants

# The bench, its coverage of the RTL and the mutants, as CI runs them
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

test-model:
	$(MAKE) -C model test

vectors:
	$(MAKE) -C model vectors

# The Murphi compiler comes from Debian
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model murphi

# ============================================================================
# Flow
# ============================================================================

include flow/Makefile.inc
include scripts/Makefile.inc

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks, the operand bench and the layout checks share
# nothing, so they run side by side once the model and the vectors have
# been checked.
ci:
	$(MAKE) --no-print-directory test-model vectors checks-selftest eco-metal-selftest
	$(MAKE) --no-print-directory -j3 ci-parallel

ci-parallel: function check-operand ci-layout

ci-layout: ci-flow flow-checks-fails early check-floorplan check-floorplan-fails

# ============================================================================
# Sign-off
# ============================================================================

# From the checked-out sources to GDS, then the sign-off command in every mode
# and corner, then the project's own checks on the final netlist and
# database. Every check runs even after one fails, and the target fails if
# any did. Misses stand in signoff/pending.
SIGNOFF_OUT    ?= build/signoff/full
SIGNOFF_JOBS   ?= 6
# --record rewrites runs/signoff.csv from the run
SIGNOFF_ARGS   ?=
SIGNOFF_CHECKS  = check-gated check-slvt check-xprop check-scan check-chains check-spares check-port-clock check-utilization check-power

.PHONY: signoff picture picture-routed picture-units picture-spares
signoff: gds
	@status=0; \
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FLOW_RESULTS)/6_final.v || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Layout picture of the README
# ============================================================================

# Generated from the placed and the final database: full size in build/,
# reduced in runs/
picture:
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_PNG=build/picture/placed.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
	convert build/picture/placed.png -resize 600x -colors 64 runs/layout_placed.png

# The same view of the final database
picture-routed:
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=build/picture/routed.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
	convert build/picture/routed.png -resize 600x -colors 64 runs/layout_routed.png

# The final database with the spare-cell islands highlighted
picture-spares:
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_SPARES=1 PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=build/picture/spares.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
	convert build/picture/spares.png -resize 600x -colors 64 runs/layout_spares.png

# The final database with the cells of each unit in their own colour, small
# enough to read at the README's width
picture-units:
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_UNITS=1 PICTURE_PINS=1 PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=build/picture/units.png \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
	convert build/picture/units.png -resize 600x -colors 64 runs/layout_units.png
