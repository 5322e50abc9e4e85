# ============================================================================
# config.mk : OpenROAD-flow-scripts settings of iseran_fec
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

export DESIGN_NAME     = iseran_fec
export DESIGN_NICKNAME = iseran_fec
export PLATFORM        = asap7

# ============================================================================
# Sources
# ============================================================================

# design.json holds the file list and its order
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_LIST    := $(shell cd $(PROJECT_DIR) && python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/constraints/iseran_fec.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

# LVT comes first, so flops, clock buffers and ties are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# The stock adder map and the fine-grained abc pass of synth give slow
# arithmetic at this size. The area script maps for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 1

export SYNTH_HIERARCHICAL ?= 0

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Run 14 lost 10 ps of setup at SS from the tree stage to global route and
# gained it back once routed; the repairs keep 10 ps in hand for both.
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN  ?= 10

# ============================================================================
# Floorplan
# ============================================================================

# Cells plus SRAMs over the core; the aspect ratio is height over width.
export CORE_UTILIZATION  ?= 52
export CORE_ASPECT_RATIO  = 0.8
export CORE_MARGIN        = 2

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supply_pins.tcl

# ============================================================================
# Placement
# ============================================================================

# Routability-driven placement never reached its congestion target here,
# took twice as long and left 34 ps less slack. It is off, so global routing
# must show whether the channel mouths need soft blockages.
export PLACE_DENSITY          ?= 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 0
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL          = $(FLOW_DIR)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/supply_connect.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The stock repair after the tree times the ports against ideal clocks. It is
# skipped, and post_cts.tcl repairs once the SDC has been read again.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export ISERAN_FLOW_SDC        = $(FLOW_DIR)/constraints/iseran_fec.flow.sdc

# ============================================================================
# Routing layers
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Global route
# ============================================================================

# Detailed route starts only from a global route without overflow, so the
# router is not told to keep a congested result.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The repair after global route times the design with global-route
# parasitics and fixes slew, setup and hold before detailed routing.
export SKIP_INCREMENTAL_REPAIR = 0

# ============================================================================
# Detailed route
# ============================================================================

# Run 13 went from 231 violations at its 3rd iteration to 63 at its 7th,
# and iterations 8 to 10 left 63; each of the first three took about an
# hour at 12 threads. Ten iterations bound the stage; what is left stands
# in the DRC report and is counted at sign-off.
export DETAILED_ROUTE_END_ITERATION ?= 10

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
