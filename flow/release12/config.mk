# ============================================================================
# config.mk
# Layout flow settings of release 1.2
# ============================================================================

# PROJECT_DIR, SYNTH_NETLIST and DONT_USE_CELLS come from the make call.
# Floorplan and placement are those of 1.0, and the pins those of the
# committed 1.1 abstract.

export DESIGN_NAME     = payload_verifier
export DESIGN_NICKNAME = payload_verifier
export PLATFORM        = asap7

COMMON_DIR = $(PROJECT_DIR)/flow

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(COMMON_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(COMMON_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(DESIGN_DIR)/pins.tcl
export PIN_SOURCE_LEF                = $(PROJECT_DIR)/views/release_1.1/payload_verifier.lef
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_repair.tcl
export SCAN_ORDER_TCL         = $(DESIGN_DIR)/scan_order.tcl
export MACRO_CLOCKS           = $(DESIGN_DIR)/macro_clocks.tsv
export TREE_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 20 -max_slew 60

# Aims in ps at SS on the placement estimate: the mean register arrival of
# axil_clk less that of clk, and that of the payload input registers less
# that of all clk registers. Extraction of the routed layout puts the first
# about 14 ps later and the second about 9 ps earlier (run 14).
export AXIL_CLOCK_OFFSET_PS  ?= -15
export INPUT_CLOCK_OFFSET_PS ?= -6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  ?= 0
export SETUP_SLACK_MARGIN = 0

export HOLD_REPAIR_ARGS   ?= -hold_missed_only
export HOLD_REPAIR_TCL    = $(DESIGN_DIR)/hold_repair.tcl
export HOLD_BUFFER_CELL   ?= BUFx4_ASAP7_75t_R

# Hold margin of the repair on global routes
export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/route_settings.tcl
export ROUTE_HOLD_SLACK_MARGIN ?= 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl
