# ============================================================================
# Makefile
# Build, layout and checks of payload_verifier
# ============================================================================

BUILD       ?= build
XBAR_BYTES  ?= 32
DESIGN_JSON ?= design.json
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all cells synth floorplan place eqcheck early check-floorplan check-cells slvt-share FORCE
all: place

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

# File names in the design description count from its own folder.
design_list = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
    print(" ".join(os.path.normpath(os.path.join(os.path.dirname(sys.argv[1]), f)) for f in d[sys.argv[2]] or []))' \
    $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES    := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on a change of content, never of
# date alone. stamp FILES,WORDS
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

STAMPS = $(BUILD)/stamps

include tools/tools.mk

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

CELLS_DIR     = $(BUILD)/cells
DONT_USE_LIST = $(CELLS_DIR)/dont_use.txt
APPROVED_LIST = $(CELLS_DIR)/approved.txt
LIBERTY_FILES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))
CELL_LEFS     = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)

$(STAMPS)/cells.stamp: FORCE
	$(call stamp,scripts/approved_cells.tcl $(LIBERTY_FILES) $(CELL_LEFS))

$(DONT_USE_LIST) $(APPROVED_LIST) &: $(STAMPS)/cells.stamp
	tclsh scripts/approved_cells.tcl $(PLATFORM_DIR) $(CELLS_DIR)

cells: $(DONT_USE_LIST)

# The flow also bars DFFHQx4, which has no scan twin.
DONT_USE_CELLS = $(shell cat $(DONT_USE_LIST) 2>/dev/null) DFFHQx4_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     = $(BUILD)/synth/xbar$(XBAR_BYTES)
SYNTH_NETLIST = $(SYNTH_DIR)/payload_verifier.v
SYNTH_INPUTS  = $(SYNTH_SCRIPT) constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc

$(STAMPS)/synth$(XBAR_BYTES).stamp: FORCE | $(DONT_USE_LIST)
	$(call stamp,$(RTL_FILES) $(SYNTH_INPUTS) $(DONT_USE_LIST),XBAR_BYTES=$(XBAR_BYTES) $(RTL_FILES))

$(SYNTH_NETLIST): $(STAMPS)/synth$(XBAR_BYTES).stamp
	$(if $(RTL_FILES),,$(error no RTL files found in $(DESIGN_JSON)))
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR))
	tclsh scripts/check_cells.tcl $(APPROVED_LIST) $@
	-tclsh scripts/slvt_share.tcl $@

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ORFS_HOME     = $(BUILD)/orfs
LAYOUT_DIR    = $(ORFS_HOME)/results/asap7/payload_verifier/base
FLOORPLAN_ODB = $(LAYOUT_DIR)/2_floorplan.odb
PLACE_ODB     = $(LAYOUT_DIR)/3_place.odb
FLOORPLAN_DEF = $(BUILD)/layout/2_floorplan.def
PLACE_DEF     = $(BUILD)/layout/3_place.def
PLACE_NETLIST = $(BUILD)/layout/3_place.v

FLOW_SETTINGS    = flow/config.mk constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     = flow/pins.tcl flow/scan_stitch.tcl

$(STAMPS)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(DONT_USE_LIST) $(FLOW_SETTINGS) $(FLOORPLAN_INPUTS),$(LAYOUT_MAKE))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.stamp
	$(LAYOUT_MAKE) clean_synth clean_floorplan
	$(LAYOUT_MAKE) do-yosys do-1_synth do-floorplan

$(STAMPS)/place.stamp: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) $(FLOW_SETTINGS) $(PLACE_INPUTS),$(LAYOUT_MAKE))

$(PLACE_ODB): $(STAMPS)/place.stamp
	$(LAYOUT_MAKE) clean_place
	$(LAYOUT_MAKE) do-place

$(FLOORPLAN_DEF): $(FLOORPLAN_ODB)
	@mkdir -p $(dir $@)
	$(call layout_def,$(abspath $<),$(abspath $@))

$(PLACE_DEF): $(PLACE_ODB)
	@mkdir -p $(dir $@)
	$(call layout_def,$(abspath $<),$(abspath $@))

$(PLACE_NETLIST): $(PLACE_ODB)
	@mkdir -p $(dir $@)
	$(call layout_netlist,$(abspath $<),$(abspath $@))

floorplan: $(FLOORPLAN_DEF)

place: $(PLACE_DEF)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-cells: $(PLACE_DEF) $(APPROVED_LIST)
	tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(PLACE_DEF)

slvt-share: $(PLACE_DEF)
	tclsh scripts/slvt_share.tcl $(PLACE_DEF)

CHECK_LAYOUT = FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_DEF) $(PLACE_DEF)
	CHECK_STAGE=floorplan LAYOUT_DEF=$(FLOORPLAN_DEF) $(CHECK_LAYOUT)
	CHECK_STAGE=placed LAYOUT_DEF=$(PLACE_DEF) $(CHECK_LAYOUT)

eqcheck: $(PLACE_NETLIST)
	$(call eqcheck_run,$(abspath $(PLACE_NETLIST)))

early: $(PLACE_DEF)
	signoff run signoff/payload_verifier.toml -j $(THREADS) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

-include tb/bench.mk model/model.mk
-include scripts/checks.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_steps.sh
