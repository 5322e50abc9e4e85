# ============================================================================
# handoff.mk : views of iseran_fec for the NIC top level
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_SOURCE  ?= $(FLOW_RESULTS)
HANDOFF_ODB     ?= $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_GDS     ?= $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_CORNERS ?= ss ff tt
HANDOFF_MODES   ?= func shift

# make handoff first brings the flow to GDS. Views of another run's
# database are built with HANDOFF_SOURCE set and HANDOFF_FLOW left empty.
HANDOFF_FLOW    ?= gds

HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_FUNC_SDC  = flow/constraints/iseran_fec.func.sdc
HANDOFF_SHIFT_SDC = flow/constraints/iseran_fec.shift.sdc
HANDOFF_SDCS      = $(addprefix flow/constraints/iseran_fec.,common.sdc ports.sdc)
HANDOFF_RCX       = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_SEQ_DIR   = $(HANDOFF_WORK)/liberty

HANDOFF_NETLIST       = $(HANDOFF_DIR)/iseran_fec.v
HANDOFF_LEF           = $(HANDOFF_DIR)/iseran_fec.lef
HANDOFF_SDC           = $(HANDOFF_DIR)/iseran_fec_func.sdc
HANDOFF_MODE_SDC      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/iseran_fec_$(mode).sdc)
HANDOFF_LIBS          = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iseran_fec_$(corner).lib)
HANDOFF_EARLY         = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iseran_fec_$(corner)_early.lib)
HANDOFF_SHIFT_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iseran_fec_shift_$(corner).lib)
HANDOFF_SHIFT_EARLY   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iseran_fec_shift_$(corner)_early.lib)
HANDOFF_SPEFS         = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iseran_fec_$(corner).spef)
HANDOFF_VIEWS         = $(HANDOFF_DIR)/iseran_fec.gds $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_EARLY) \
                        $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SHIFT_EARLY) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_MODE_SDC)

HANDOFF_POWER         = $(HANDOFF_DIR)/iseran_fec_power.rpt
HANDOFF_GATED         = $(HANDOFF_DIR)/iseran_fec_gated.rpt
HANDOFF_COMPARE       = $(HANDOFF_DIR)/iseran_fec_model_vs_flat.rpt
HANDOFF_SHIFT_COMPARE = $(HANDOFF_DIR)/iseran_fec_shift_model_vs_flat.rpt
HANDOFF_READBACK      = $(HANDOFF_DIR)/iseran_fec_readback.rpt
HANDOFF_IR            = $(HANDOFF_DIR)/iseran_fec_ir.rpt
HANDOFF_SPARES        = $(HANDOFF_DIR)/iseran_fec_spares.rpt
HANDOFF_MANIFEST      = $(HANDOFF_DIR)/MANIFEST.txt

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_FUNC_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_SHIFT_SDC=$(HANDOFF_SHIFT_SDC) \
  HANDOFF_SEQ_DIR=$(HANDOFF_SEQ_DIR) HANDOFF_RCX_RULES=$(HANDOFF_RCX)

# A view whose session fails is removed, so that the next make does not take
# it as built.
#   $(1) script  $(2) log  $(3) extra environment
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(notdir $@): openroad $(1)"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(3) $(OPENROAD) $(1) > $(2) 2>&1; status=$$?; \
	grep -E "^(ERROR|\[ERROR|iseran_fec)" $(2); \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s, exit $$status, log $(2)"; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
endef

.PHONY: handoff handoff-views handoff-gds handoff-netlist handoff-sdc handoff-lef handoff-spef \
        handoff-lib handoff-seq handoff-check handoff-readback handoff-readback-sdc handoff-check-fails \
        handoff-reports handoff-power handoff-gated handoff-compare handoff-manifest handoff-excerpts \
        handoff-ir handoff-notes handoff-notes-check handoff-notes-fails

handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory handoff-views

# The manifest is removed first, so that a set of views that fails its
# read-back is never listed.
handoff-views:
	@rm -f $(HANDOFF_MANIFEST)
	$(MAKE) --no-print-directory handoff-gds handoff-netlist handoff-sdc handoff-lef handoff-spef handoff-lib
	$(MAKE) --no-print-directory handoff-readback handoff-reports
	$(MAKE) --no-print-directory handoff-manifest
	$(MAKE) --no-print-directory handoff-notes-check

# ============================================================================
# Layout and netlist
# ============================================================================

handoff-gds: $(HANDOFF_DIR)/iseran_fec.gds

$(HANDOFF_DIR)/iseran_fec.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	@test -s $< || { echo "handoff: $< is empty"; exit 1; }
	cp $< $@

handoff-netlist: $(HANDOFF_NETLIST)

$(HANDOFF_NETLIST): $(HANDOFF_ODB) flow/handoff_netlist.tcl
	$(call handoff_session,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log)

handoff-lef: $(HANDOFF_LEF)

$(HANDOFF_LEF): $(HANDOFF_ODB) flow/handoff_lef.tcl
	$(call handoff_session,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)

# ============================================================================
# Parasitics and timing
# ============================================================================

# The platform's extraction rules hold one process model, so every corner
# gets the same extraction under its own name.
handoff-spef: $(HANDOFF_SPEFS)

$(HANDOFF_WORK)/iseran_fec.spef: $(HANDOFF_ODB) flow/handoff_spef.tcl
	$(call handoff_session,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef.log,HANDOFF_SPEF=$@)

$(HANDOFF_DIR)/iseran_fec_%.spef: $(HANDOFF_WORK)/iseran_fec.spef
	cp $< $@

# Each mode and corner is written in a session of its own, its late view
# (setup) and its early view (hold) together.
handoff-lib: $(HANDOFF_LIBS) $(HANDOFF_EARLY) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SHIFT_EARLY)

.SECONDARY: $(HANDOFF_SPEFS)

$(HANDOFF_DIR)/iseran_fec_%.lib $(HANDOFF_DIR)/iseran_fec_%_early.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/iseran_fec_%.spef flow/handoff_liberty.tcl $(HANDOFF_FUNC_SDC) $(HANDOFF_SDCS)
	$(call handoff_session,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log,HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/iseran_fec_$*.spef)

# OpenSTA cannot resolve the condition on the CLK to GCLK arc of ASAP7's
# clock gates, ENA + !ENA SE, while SE is held at 1 and ENA is free, and
# stops the clock at every gate in shift mode. Shift-mode sessions read the
# sequential libraries from copies without that condition on the arc, which
# is how the sign-off command reads them.
HANDOFF_SEQ_LIBS = $(foreach tag,SS FF TT,$(foreach vt,LVT RVT SLVT,$(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

handoff-seq: $(HANDOFF_SEQ_LIBS)

$(HANDOFF_SEQ_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/^ *timing_type : combinational_\(rise\|fall\);$$/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.part; \
	removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.part) )); \
	echo "$(notdir $@): $$removed clock gate arc conditions removed"; \
	if [ $$removed -eq 0 ]; then echo "FAIL handoff: $< has no clock gate arc condition to remove"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@

# Make takes the rule with the shorter stem, so the shift views do not fall
# to the functional rule above.
$(HANDOFF_DIR)/iseran_fec_shift_%.lib $(HANDOFF_DIR)/iseran_fec_shift_%_early.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/iseran_fec_%.spef flow/handoff_liberty.tcl $(HANDOFF_SHIFT_SDC) $(HANDOFF_SDCS) $(HANDOFF_SEQ_LIBS)
	$(call handoff_session,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_shift_$*.log,HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/iseran_fec_$*.spef)

# One SDC for each mode
handoff-sdc: $(HANDOFF_MODE_SDC)

$(HANDOFF_DIR)/iseran_fec_%.sdc: $(HANDOFF_ODB) $(HANDOFF_DIR)/iseran_fec_ss.spef flow/handoff_sdc.tcl flow/constraints/iseran_fec.%.sdc $(HANDOFF_SDCS) | handoff-seq
	$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_DIR)/iseran_fec_ss.spef)

# ============================================================================
# Read-back
# ============================================================================

# Every corner's model is written from the same copy of the functional SDC.
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/iseran_fec.model_$(firstword $(HANDOFF_CORNERS)).sdc

# The views against the netlist, by their text
# A port that a mode's case analysis holds constant (scan_out in mode func)
# needs no delay there: OpenSTA lists such ports first. The shift views must
# carry the scan arcs, each on the clock that the shift SDC gives its chain.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@for sdc in $(HANDOFF_MODE_SDC) $(HANDOFF_MODEL_SDC); do \
	  FLOW_HOME=$(FLOW_HOME) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$$sdc \
	    HANDOFF_HELD=$(HANDOFF_WORK)/held_$$(basename $$sdc .sdc).txt \
	    sta -no_init -no_splash -exit flow/handoff_held.tcl > $(HANDOFF_WORK)/held_$$(basename $$sdc .sdc).log 2>&1 \
	    && grep "^held" $(HANDOFF_WORK)/held_$$(basename $$sdc .sdc).log \
	    || { echo "FAIL handoff: constant ports of $$sdc not found, log $(HANDOFF_WORK)/held_$$(basename $$sdc .sdc).log"; exit 1; }; \
	done
	@python3 flow/handoff_check.py $(HANDOFF_NETLIST) --lef $(HANDOFF_LEF) \
	  $(foreach sdc,$(HANDOFF_MODE_SDC),--sdc $(sdc) --held $(sdc)=$(HANDOFF_WORK)/held_$(basename $(notdir $(sdc))).txt) \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_DIR)/iseran_fec_$(corner).lib \
	    --liberty $(HANDOFF_DIR)/iseran_fec_$(corner)_early.lib \
	    --shift-liberty $(HANDOFF_DIR)/iseran_fec_shift_$(corner).lib \
	    --shift-liberty $(HANDOFF_DIR)/iseran_fec_shift_$(corner)_early.lib \
	    --spef $(HANDOFF_DIR)/iseran_fec_$(corner).spef) \
	  --model-sdc $(HANDOFF_MODEL_SDC) --held $(HANDOFF_MODEL_SDC)=$(HANDOFF_WORK)/held_$(basename $(notdir $(HANDOFF_MODEL_SDC))).txt \
	  --shift-sdc $(HANDOFF_DIR)/iseran_fec_shift.sdc \
	  > $(HANDOFF_WORK)/check.log; \
	  status=$$?; cut -c1-200 $(HANDOFF_WORK)/check.log; exit $$status

# The SDC of one mode on the netlist, with the SPEF of each corner named in
# HANDOFF_READBACK_SPEFS. A name that matches nothing only warns in OpenSTA,
# so the log is searched for it. HANDOFF_READBACK_SEQ names the folder of
# the sequential libraries, the condition-free copies in shift mode.
HANDOFF_READBACK_LOG   ?= $(HANDOFF_WORK)/readback_func.log
HANDOFF_READBACK_SPEFS ?= $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/iseran_fec_$(corner).spef)
HANDOFF_READBACK_SEQ   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

handoff-readback-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@FLOW_HOME=$(FLOW_HOME) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_SPEFS="$(HANDOFF_READBACK_SPEFS)" HANDOFF_SEQ_DIR=$(HANDOFF_READBACK_SEQ) \
	  sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff_readback.tcl > $(HANDOFF_READBACK_LOG) 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|readback)" $(HANDOFF_READBACK_LOG); \
	if grep -E "^(Warning|Error)( [0-9]+)?: .*'[^']*' not found" $(HANDOFF_READBACK_LOG); then \
	  echo "FAIL readback: $(HANDOFF_SDC) names objects that the netlist lacks"; status=1; \
	fi; \
	exit $$status

# Each view by the tool that the top level reads it with: LEF and Liberty
# in OpenROAD, the netlist with each mode's SDC and each corner's SPEF in
# OpenSTA, the GDS in KLayout. The report keeps every summary line.
handoff-readback: handoff-seq
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	FLOW_HOME=$(FLOW_HOME) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS) $(HANDOFF_EARLY) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SHIFT_EARLY)" \
	  $(OPENROAD) flow/handoff_readback_abstract.tcl > $(HANDOFF_WORK)/readback_abstract.log 2>&1 || status=1; \
	grep -E "^(ERROR|readback)" $(HANDOFF_WORK)/readback_abstract.log; \
	$(MAKE) --no-print-directory handoff-supply-pins || status=1; \
	$(MAKE) --no-print-directory handoff-readback-sdc HANDOFF_SDC=$(HANDOFF_DIR)/iseran_fec_func.sdc \
	  HANDOFF_READBACK_LOG=$(HANDOFF_WORK)/readback_func.log || status=1; \
	$(MAKE) --no-print-directory handoff-readback-sdc HANDOFF_SDC=$(HANDOFF_DIR)/iseran_fec_shift.sdc \
	  HANDOFF_READBACK_LOG=$(HANDOFF_WORK)/readback_shift.log HANDOFF_READBACK_SEQ=$(HANDOFF_SEQ_DIR) || status=1; \
	klayout -b -r flow/handoff_gds.py -rd gds=$(HANDOFF_DIR)/iseran_fec.gds -rd lef=$(HANDOFF_LEF) \
	  > $(HANDOFF_WORK)/readback_gds.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/readback_gds.log; \
	{ echo "# Generated by make handoff-readback; status $$status"; \
	  grep -hE "^(PASS|FAIL|ERROR|readback|netlist|lef|liberty|spef|sdc)" $(HANDOFF_WORK)/check.log \
	    $(addprefix $(HANDOFF_WORK)/readback_,abstract.log supply.log func.log shift.log gds.log) | cut -c1-200; \
	} > $(HANDOFF_READBACK); \
	if [ $$status -ne 0 ]; then echo "FAIL readback, see $(HANDOFF_READBACK)"; rm -f $(HANDOFF_READBACK); fi; \
	exit $$status

# The abstract's supply pins, net by net and layer by layer, against the
# database's, and every supply shape of the database inside a pin or an
# obstruction of the abstract
HANDOFF_SUPPLY_LEF ?= $(HANDOFF_LEF)
HANDOFF_SUPPLY_LOG ?= $(HANDOFF_WORK)/readback_supply.log

.PHONY: handoff-supply-pins handoff-supply-pins-fails
handoff-supply-pins:
	@mkdir -p $(dir $(HANDOFF_SUPPLY_LOG))
	@HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_SUPPLY_LEF) \
	  $(OPENROAD) flow/handoff_supply_pins.tcl > $(HANDOFF_SUPPLY_LOG) 2>&1; status=$$?; \
	grep -E "^(ERROR|FAIL|PASS|readback)" $(HANDOFF_SUPPLY_LOG); \
	grep -q "^PASS supply pins" $(HANDOFF_SUPPLY_LOG) || status=1; \
	exit $$status

# A copy of the abstract that lost one VSS pin shape must fail
handoff-supply-pins-fails: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_WORK)/bad
	python3 tests/cases/supply_pins_bad_lef.py $(HANDOFF_LEF) $(HANDOFF_WORK)/bad/supply_pins_bad.lef
	@if $(MAKE) --no-print-directory handoff-supply-pins HANDOFF_SUPPLY_LEF=$(HANDOFF_WORK)/bad/supply_pins_bad.lef \
	    HANDOFF_SUPPLY_LOG=$(HANDOFF_WORK)/bad/supply_pins_bad.log; then \
	  echo "handoff-supply-pins-fails: the lost pin shape was not seen"; exit 1; \
	fi
	@grep -q "^FAIL supply pins: VSS M9 database only" $(HANDOFF_WORK)/bad/supply_pins_bad.log || \
	  { echo "handoff-supply-pins-fails: no line on the lost VSS pin shape"; exit 1; }
	@echo "handoff-supply-pins-fails: the lost pin shape was seen"

# ============================================================================
# Reports
# ============================================================================

handoff-reports: handoff-power handoff-gated handoff-compare handoff-ir handoff-spares

# Power at idle, quarter and full load from the bench's own activity on the
# netlist and SS parasitics of the views, and the gated-flop share of the
# same netlist, by the project's own checks. A failed check keeps its output
# under work/ and fails the hand-off.
handoff-power: $(HANDOFF_POWER)

$(HANDOFF_POWER): $(HANDOFF_NETLIST) $(HANDOFF_DIR)/iseran_fec_ss.spef
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(notdir $@): make check-power, log $(HANDOFF_WORK)/power.log"
	@$(MAKE) --no-print-directory check-power POWER_NETLIST=$(HANDOFF_NETLIST) POWER_ODB=$(HANDOFF_ODB) \
	  POWER_SPEF=$(HANDOFF_DIR)/iseran_fec_ss.spef POWER_WORK=$(HANDOFF_WORK)/power POWER_THREADS=$(NUM_CORES) \
	  > $(HANDOFF_WORK)/power.log 2>&1; \
	status=$$?; grep -E "^(FIGURE|PASS|FAIL|ERROR)" $(HANDOFF_WORK)/power.log; \
	if [ $$status -eq 0 ]; then cp $(HANDOFF_WORK)/power.log $@; fi; exit $$status

handoff-gated: $(HANDOFF_GATED)

$(HANDOFF_GATED): $(HANDOFF_NETLIST)
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory check-gated NETLIST=$(HANDOFF_NETLIST) CHECKS_WORK=$(HANDOFF_WORK)/gated \
	  > $(HANDOFF_WORK)/gated.log 2>&1; \
	status=$$?; grep -E "^(gated_flops|PASS|FAIL)" $(HANDOFF_WORK)/gated.log; \
	if [ $$status -eq 0 ]; then cp $(HANDOFF_WORK)/gated.log $@; fi; exit $$status

# The spare cells by island, with places and kinds, for the metal-only fixes
# after tape-out, written by the spare check from the final database
.PHONY: handoff-spares
handoff-spares: $(HANDOFF_SPARES)

$(HANDOFF_SPARES): $(HANDOFF_ODB) scripts/check_spares.tcl
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory check-spares SPARES_ODB=$(HANDOFF_ODB) SPARES_LISTING=$(HANDOFF_SOURCE)/spare_cells.txt \
	  SPARES_CHAINS=$(HANDOFF_SOURCE)/scan_chains_cts.txt SPARES_REPORT=$(HANDOFF_WORK)/spares.rpt \
	  > $(HANDOFF_WORK)/spares.log 2>&1; \
	status=$$?; grep -E "^(spares|PASS|FAIL)" $(HANDOFF_WORK)/spares.log; \
	if [ $$status -eq 0 ]; then cp $(HANDOFF_WORK)/spares.rpt $@; fi; exit $$status

# Port timing of each corner's Liberty model against the flat block with the
# same corner's parasitics, one session for each, in each mode
handoff-compare: $(HANDOFF_COMPARE) $(HANDOFF_SHIFT_COMPARE)

HANDOFF_COMPARE_PARTS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,model flat,$(HANDOFF_WORK)/compare_$(corner)_$(view).txt))

$(HANDOFF_COMPARE): $(HANDOFF_COMPARE_PARTS) flow/handoff_compare.py
	@python3 flow/handoff_compare.py --mode func --work $(HANDOFF_WORK) --dir $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) \
	  > $(HANDOFF_WORK)/compare.rpt; status=$$?; cat $(HANDOFF_WORK)/compare.rpt; \
	if [ $$status -eq 0 ]; then cp $(HANDOFF_WORK)/compare.rpt $@; fi; exit $$status

$(HANDOFF_WORK)/compare_%_model.txt: $(HANDOFF_DIR)/iseran_fec_%.lib $(HANDOFF_DIR)/iseran_fec_%_early.lib $(HANDOFF_LEF) $(HANDOFF_NETLIST) flow/handoff_compare.tcl
	$(call handoff_session,flow/handoff_compare.tcl,$(HANDOFF_WORK)/compare_$*_model.log,HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_VIEW=model)

$(HANDOFF_WORK)/compare_%_flat.txt: $(HANDOFF_DIR)/iseran_fec_%.spef $(HANDOFF_DIR)/iseran_fec_%.lib $(HANDOFF_NETLIST) flow/handoff_compare.tcl $(HANDOFF_FUNC_SDC) $(HANDOFF_SDCS)
	$(call handoff_session,flow/handoff_compare.tcl,$(HANDOFF_WORK)/compare_$*_flat.log,HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_VIEW=flat)

HANDOFF_SHIFT_COMPARE_PARTS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,model flat,$(HANDOFF_WORK)/compare_shift_$(corner)_$(view).txt))

$(HANDOFF_SHIFT_COMPARE): $(HANDOFF_SHIFT_COMPARE_PARTS) flow/handoff_compare.py
	@python3 flow/handoff_compare.py --mode shift --work $(HANDOFF_WORK) --dir $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) \
	  > $(HANDOFF_WORK)/compare_shift.rpt; status=$$?; cat $(HANDOFF_WORK)/compare_shift.rpt; \
	if [ $$status -eq 0 ]; then cp $(HANDOFF_WORK)/compare_shift.rpt $@; fi; exit $$status

$(HANDOFF_WORK)/compare_shift_%_model.txt: $(HANDOFF_DIR)/iseran_fec_shift_%.lib $(HANDOFF_DIR)/iseran_fec_shift_%_early.lib $(HANDOFF_LEF) $(HANDOFF_NETLIST) flow/handoff_compare.tcl
	$(call handoff_session,flow/handoff_compare.tcl,$(HANDOFF_WORK)/compare_shift_$*_model.log,HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_VIEW=model)

$(HANDOFF_WORK)/compare_shift_%_flat.txt: $(HANDOFF_DIR)/iseran_fec_%.spef $(HANDOFF_DIR)/iseran_fec_shift_%.lib $(HANDOFF_NETLIST) flow/handoff_compare.tcl $(HANDOFF_SEQ_LIBS) $(HANDOFF_SHIFT_SDC) $(HANDOFF_SDCS)
	$(call handoff_session,flow/handoff_compare.tcl,$(HANDOFF_WORK)/compare_shift_$*_flat.log,HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_VIEW=flat)

# The comparison must fail on the views without the derates, as release
# 1.1 wrote its functional views (HANDOFF_DERATES=none), in each mode at the
# corners named below, and on each case of tests/cases that moves a good
# view past one of its limits. Every bad view is timed in the wrapper against the flat
# figures of the real views. The comparison must then exit with 1, and its
# report must hold a line that matches each pattern that the case expects.
HANDOFF_COMPARE_BAD       = $(HANDOFF_WORK)/compare_bad
HANDOFF_COMPARE_BAD_CASES = $(wildcard tests/cases/handoff_compare_bad_*.py)
HANDOFF_UNDERATED_CORNERS ?= ss

.PHONY: handoff-compare-fails
handoff-compare-fails: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS) \
                       $(HANDOFF_COMPARE_PARTS) $(HANDOFF_SHIFT_COMPARE_PARTS)
	@status=0; \
	compare_bad() { \
	  name=$$1; mode=$$2; corners=$$3; expect=$$4; dir=$(HANDOFF_COMPARE_BAD)/$$name; \
	  prefix=$$([ $$mode = func ] || echo shift_); \
	  for corner in $$corners; do \
	    ln -sf $(abspath $(HANDOFF_WORK))/compare_$${prefix}$${corner}_flat.txt $$dir/work/; \
	    $(HANDOFF_ENV) HANDOFF_DIR=$$dir HANDOFF_WORK=$$dir/work HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_VIEW=model $(OPENROAD) flow/handoff_compare.tcl > $$dir/work/model_$${prefix}$$corner.log 2>&1 \
	      || { echo "$$name: the model of $$mode $$corner was not timed, log $$dir/work/model_$${prefix}$$corner.log"; return 1; }; \
	  done; \
	  python3 flow/handoff_compare.py --mode $$mode --work $$dir/work --dir $$dir --corners $$corners > $$dir/compare.rpt; \
	  result=$$?; missing=0; \
	  while read -r line; do \
	    grep -qE "$$line" $$dir/compare.rpt || { echo "$$name: no line matches '$$line'"; missing=1; }; \
	  done < <(echo "$$expect" | sed '/^$$/d'); \
	  if [ $$result -eq 1 ] && [ $$missing -eq 0 ]; then \
	    echo "$$name: comparison failed as expected, $$(grep -c '^FAIL compare: ' $$dir/compare.rpt) failures, the first:"; \
	    grep '^FAIL compare: ' $$dir/compare.rpt | head -4; \
	  else \
	    echo "$$name: expected exit 1 with the lines above, got exit $$result, report $$dir/compare.rpt"; return 1; \
	  fi; \
	}; \
	prepare() { \
	  rm -rf $(HANDOFF_COMPARE_BAD)/$$1; mkdir -p $(HANDOFF_COMPARE_BAD)/$$1/work; \
	  for view in $(notdir $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS)); do \
	    ln -sf $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_COMPARE_BAD)/$$1/$$view; \
	  done; \
	}; \
	for mode in func shift; do \
	  name=underated_$$mode; prepare $$name; dir=$(HANDOFF_COMPARE_BAD)/$$name; \
	  for corner in $(HANDOFF_UNDERATED_CORNERS); do \
	    $(HANDOFF_ENV) HANDOFF_DIR=$$dir HANDOFF_WORK=$$dir/work HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/iseran_fec_$$corner.spef HANDOFF_DERATES=none \
	      $(OPENROAD) flow/handoff_liberty.tcl > $$dir/work/liberty_$$corner.log 2>&1 \
	      || { echo "$$name: views not written, log $$dir/work/liberty_$$corner.log"; status=1; continue 2; }; \
	  done; \
	  compare_bad $$name $$mode "$(HANDOFF_UNDERATED_CORNERS)" "^FAIL compare: .* ps optimistic at " || status=1; \
	done; \
	for case in $(HANDOFF_COMPARE_BAD_CASES); do \
	  name=$$(basename $$case .py); prepare $$name; \
	  mode=$$(sed -n 's/^# mode: //p' $$case); corner=$$(sed -n 's/^# corner: //p' $$case); \
	  python3 $$case $(HANDOFF_DIR) $(HANDOFF_COMPARE_BAD)/$$name || { echo "$$name: edit failed"; status=1; continue; }; \
	  compare_bad $$name $$mode $$corner "$$(sed -n 's/^# expect: //p' $$case)" || status=1; \
	done; \
	[ -n "$(HANDOFF_COMPARE_BAD_CASES)" ] || { echo "no comparison bad cases"; status=1; }; \
	exit $$status

# The static drop of each rail, from the report of the sign-off run on the
# same database. The sign-off run must have read this very database.
HANDOFF_SIGNOFF_REPORT ?= build/signoff/full/report.json

handoff-ir: $(HANDOFF_IR)

$(HANDOFF_IR): $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_ODB) flow/handoff_ir.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/handoff_ir.py $(HANDOFF_SIGNOFF_REPORT) --database $(HANDOFF_ODB) --output $@ || { rm -f $@; exit 1; }

# ============================================================================
# Manifest and excerpts
# ============================================================================

handoff-manifest:
	python3 flow/handoff_manifest.py $(HANDOFF_VIEWS) $(HANDOFF_POWER) $(HANDOFF_GATED) $(HANDOFF_COMPARE) \
	  $(HANDOFF_SHIFT_COMPARE) $(HANDOFF_IR) $(HANDOFF_SPARES) $(HANDOFF_READBACK) --database $(HANDOFF_ODB) --output $(HANDOFF_MANIFEST)

# Short excerpts of the power and gated-flop reports for runs/, each headed
# by the run that the manifest names. Run on the final build only.
HANDOFF_EXCERPTS ?= runs

handoff-excerpts:
	python3 flow/handoff_excerpt.py --manifest $(HANDOFF_MANIFEST) --power $(HANDOFF_POWER) \
	  --gated $(HANDOFF_GATED) --output $(HANDOFF_EXCERPTS)

# ============================================================================
# Integration notes
# ============================================================================

# The tables of the integration notes that come from the hand-off reports
# are written by handoff_notes.py. The check fails make handoff when the
# committed notes differ from what the manifest's reports give.
HANDOFF_NOTES ?= doc/integration.rst

handoff-notes:
	python3 flow/handoff_notes.py --manifest $(HANDOFF_MANIFEST) --notes $(HANDOFF_NOTES) --write

handoff-notes-check:
	python3 flow/handoff_notes.py --manifest $(HANDOFF_MANIFEST) --notes $(HANDOFF_NOTES) --check

# Each case writes a broken copy of the notes, of a report with its
# manifest or of a sign-off report, and the generator or the drop report
# must then exit with 1 and print each text that the case expects.
NOTES_BAD_CASES = $(wildcard tests/cases/notes_bad_*.py)

handoff-notes-fails:
	@mkdir -p $(HANDOFF_WORK)/notes_bad
	@status=0; for case in $(NOTES_BAD_CASES); do \
	  name=$$(basename $$case .py); bad=$(HANDOFF_WORK)/notes_bad/$$name; \
	  rm -rf $$bad; mkdir -p $$bad; \
	  python3 $$case $(HANDOFF_NOTES) $(HANDOFF_DIR) $$bad || { echo "$$name: edit failed"; status=1; continue; }; \
	  if [ -f $$bad/report.json ]; then \
	    python3 flow/handoff_ir.py $$bad/report.json --database $(HANDOFF_ODB) --output $$bad/iseran_fec_ir.rpt > $$bad/log 2>&1; \
	  else \
	    python3 flow/handoff_notes.py --manifest $$bad/MANIFEST.txt --notes $$bad/integration.rst --check > $$bad/log 2>&1; \
	  fi; \
	  result=$$?; missing=0; \
	  while read -r expect; do \
	    grep -qF "$$expect" $$bad/log || { echo "$$name: no line with '$$expect'"; missing=1; }; \
	  done < <(sed -n 's/^# expect: //p' $$case | sed "s|BAD|$$bad|"); \
	  if [ $$result -eq 1 ] && [ $$missing -eq 0 ]; then \
	    echo "$$name: check failed as expected:"; grep -h "^FAIL" $$bad/log; \
	  else \
	    cat $$bad/log; echo "$$name: expected exit 1 with the lines above, got exit $$result"; status=1; \
	  fi; \
	done; \
	[ -n "$(NOTES_BAD_CASES)" ] || { echo "no bad cases"; status=1; }; \
	exit $$status

# ============================================================================
# Bad cases
# ============================================================================

# Each bad case breaks one built view. The check must then exit with 1 and
# print every line that the case expects.
HANDOFF_BAD_CASES = $(wildcard tests/cases/handoff_bad_*.py)

handoff-check-fails: handoff-netlist handoff-lef handoff-lib handoff-spef handoff-sdc handoff-check
	@mkdir -p $(HANDOFF_WORK)/bad
	@status=0; for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$case .py); \
	  view=$$(sed -n 's/^# view: //p' $$case); \
	  good=$$(sed -n 's/^# good: //p' $$case); \
	  bad=$(HANDOFF_WORK)/bad/$$name.$${good##*.}; \
	  python3 $$case $(HANDOFF_DIR)/$$good $$bad || { echo "$$name: edit failed"; status=1; continue; }; \
	  if [ "$$view" = readback ]; then \
	    $(MAKE) --no-print-directory handoff-readback-sdc HANDOFF_SDC=$$bad \
	      HANDOFF_READBACK_LOG=$(HANDOFF_WORK)/bad/$$name.readback.log HANDOFF_READBACK_SPEFS= \
	      > $(HANDOFF_WORK)/bad/$$name.log 2>&1; \
	    result=$$(( $$? != 0 )); \
	  else \
	    held="--held $(HANDOFF_MODEL_SDC)=$(HANDOFF_WORK)/held_$(basename $(notdir $(HANDOFF_MODEL_SDC))).txt"; \
	    if [ "$$view" = sdc ]; then held="$$held --held $$bad=$(HANDOFF_WORK)/held_$${good%.sdc}.txt"; fi; \
	    python3 flow/handoff_check.py $(HANDOFF_NETLIST) --$$view $$bad \
	      --model-sdc $(HANDOFF_MODEL_SDC) --shift-sdc $(HANDOFF_DIR)/iseran_fec_shift.sdc $$held \
	      > $(HANDOFF_WORK)/bad/$$name.log 2>&1; \
	    result=$$?; \
	  fi; \
	  missing=0; \
	  while read -r expect; do \
	    grep -qxF "$$expect" $(HANDOFF_WORK)/bad/$$name.log || { echo "$$name: no line '$$expect'"; missing=1; }; \
	  done < <(sed -n 's/^# expect: //p' $$case | sed "s|BAD|$$bad|"); \
	  if [ $$result -eq 1 ] && [ $$missing -eq 0 ]; then \
	    echo "$$name: check failed as expected:"; grep -h "^FAIL" $(HANDOFF_WORK)/bad/$$name.log; \
	  else \
	    echo "$$name: expected exit 1 with the lines above, got exit $$result"; status=1; \
	  fi; \
	done; \
	[ -n "$(HANDOFF_BAD_CASES)" ] || { echo "no bad cases"; status=1; }; \
	exit $$status
