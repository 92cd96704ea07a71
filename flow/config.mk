# ============================================================================
# config.mk
# Layout flow settings for payload_verifier
# ============================================================================

# PROJECT_DIR, SYNTH_NETLIST and DONT_USE_CELLS come from the make call.

export DESIGN_NAME     = payload_verifier
export DESIGN_NICKNAME = payload_verifier
export PLATFORM        = asap7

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

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(DESIGN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_repair.tcl
export TREE_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 20 -max_slew 60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
