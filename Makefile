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

.PHONY: all cells synth floorplan place cts grt route eco eco-trial final views picture signoff check-clocks equivalence equivalence-placed early check-floorplan check-cells slvt-share FORCE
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
# Clock tree and routing
# ----------------------------------------------------------------------------

CTS_ODB    = $(LAYOUT_DIR)/4_cts.odb
GRT_ODB    = $(LAYOUT_DIR)/5_1_grt.odb
ROUTE_ODB  = $(LAYOUT_DIR)/5_3_fillcell.odb
ROUTE_DEF  = $(BUILD)/layout/5_route.def

CTS_INPUTS   = flow/clock_tree.tcl flow/clock_repair.tcl $(LAYOUT_TOOL_TCL)

$(STAMPS)/cts.stamp: FORCE | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(FLOW_SETTINGS) $(CTS_INPUTS),$(LAYOUT_MAKE))

$(CTS_ODB): $(STAMPS)/cts.stamp
	$(LAYOUT_MAKE) clean_cts
	$(LAYOUT_MAKE) do-cts

$(STAMPS)/grt.stamp: FORCE | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(FLOW_SETTINGS),$(LAYOUT_MAKE))

$(GRT_ODB): $(STAMPS)/grt.stamp
	$(LAYOUT_MAKE) clean_route
	$(LAYOUT_MAKE) do-5_1_grt

$(STAMPS)/route.stamp: FORCE | $(GRT_ODB)
	$(call stamp,$(GRT_ODB) $(FLOW_SETTINGS),$(LAYOUT_MAKE))

$(ROUTE_ODB): $(STAMPS)/route.stamp
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell

$(ROUTE_DEF): $(ROUTE_ODB)
	@mkdir -p $(dir $@)
	$(call layout_def,$(abspath $<),$(abspath $@))

cts: $(CTS_ODB)

grt: $(GRT_ODB)

route: $(ROUTE_DEF)

# ----------------------------------------------------------------------------
# ECO and final layout
# ----------------------------------------------------------------------------

# The ECO reads the parasitics that sign-off extracts from the routed DEF.
SIGNOFF_CORES  ?= 4
SIGNOFF         = signoff run signoff/payload_verifier.toml -j $(SIGNOFF_CORES) -D build=$(abspath $(BUILD))
ROUTED_SIGNOFF  = $(BUILD)/signoff/routed
ROUTED_SPEF     = $(ROUTED_SIGNOFF)/parasitics
ECO_ODB         = $(LAYOUT_DIR)/5_route.odb

FINAL_DEF     = $(BUILD)/layout/payload_verifier.def
FINAL_GDS     = $(BUILD)/layout/payload_verifier.gds
FINAL_NETLIST = $(BUILD)/layout/payload_verifier.v

$(ROUTED_SIGNOFF)/report.json: $(ROUTE_DEF)
	-$(SIGNOFF) --only slack,electrical -D layout=5_route --out $(ROUTED_SIGNOFF) > $(BUILD)/layout/routed_signoff.log 2>&1
	@tail -3 $(BUILD)/layout/routed_signoff.log
	test -s $(ROUTED_SPEF)/SS.spef -a -s $(ROUTED_SPEF)/FF.spef

$(STAMPS)/eco.stamp: FORCE | $(ROUTED_SIGNOFF)/report.json
	$(call stamp,$(ROUTE_ODB) flow/eco.tcl $(ROUTED_SPEF)/SS.spef $(ROUTED_SPEF)/FF.spef,$(LAYOUT_MAKE))

$(ECO_ODB): $(STAMPS)/eco.stamp
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_PARASITICS="slow $(abspath $(ROUTED_SPEF))/SS.spef fast $(abspath $(ROUTED_SPEF))/FF.spef"
	test -s $@

$(STAMPS)/finish.stamp: FORCE | $(ECO_ODB)
	$(call stamp,$(ECO_ODB) $(FLOW_SETTINGS) flow/final_report.tcl,$(LAYOUT_MAKE))

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) &: $(STAMPS)/finish.stamp
	$(LAYOUT_MAKE) clean_finish
	$(LAYOUT_MAKE) do-finish do-gds
	cp $(LAYOUT_DIR)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_DIR)/6_final.gds $(FINAL_GDS)
	cp $(LAYOUT_DIR)/6_final.v $(FINAL_NETLIST)

eco: $(ECO_ODB)

# The ECO stage's repair branch runs on a copy of the routed layout with
# misses planted by tests/cases/eco_plant_violations.tcl.
ECO_TRIAL_DIR   = $(ORFS_HOME)/results/asap7/payload_verifier/eco_trial
ECO_TRIAL_LOGS  = $(ORFS_HOME)/logs/asap7/payload_verifier/eco_trial
ECO_TRIAL_SPEFS = ECO_PARASITICS="slow $(abspath $(ROUTED_SPEF))/SS.spef fast $(abspath $(ROUTED_SPEF))/FF.spef"

eco-trial: $(ROUTE_ODB) $(ROUTED_SIGNOFF)/report.json $(APPROVED_LIST)
	rm -rf $(ECO_TRIAL_DIR) $(ECO_TRIAL_LOGS) && mkdir -p $(ECO_TRIAL_DIR)
	cp $(LAYOUT_DIR)/5_3_fillcell.odb $(LAYOUT_DIR)/5_1_grt.sdc $(ECO_TRIAL_DIR)/
	$(LAYOUT_MAKE) FLOW_VARIANT=eco_trial run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_plant_violations.tcl \
	    RUN_LOG_NAME_STEM=5_4_plant APPROVED_LIST=$(abspath $(APPROVED_LIST)) $(ECO_TRIAL_SPEFS) > /dev/null
	$(LAYOUT_MAKE) FLOW_VARIANT=eco_trial run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco $(ECO_TRIAL_SPEFS) > /dev/null
	python3 scripts/eco_trial_check.py $(ECO_TRIAL_LOGS)/5_4_plant.log $(ECO_TRIAL_LOGS)/5_4_eco.log \
	    $(ORFS_HOME)/reports/asap7/payload_verifier/eco_trial/5_4_eco_drc.rpt
	$(call layout_def,$(abspath $(ECO_TRIAL_DIR))/5_route.odb,$(abspath $(BUILD))/layout/eco_trial.def)
	$(SIGNOFF) --only slack -D layout=eco_trial --out $(BUILD)/signoff/eco_trial

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR = $(BUILD)/views
VIEWS     = $(addprefix $(VIEWS_DIR)/payload_verifier,.gds .lef _slow.lib _fast.lib .v .spef .sdc)

# The timing models are written one corner a session, from constraints
# without set_driving_cell, which would add the port driver to every arc.
$(VIEWS) &: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) flow/views.tcl
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(LAYOUT_DIR)/6_final.sdc > $(VIEWS_DIR)/model.sdc
	for corner in slow fast; do \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath $(VIEWS_DIR))/model.sdc || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/payload_verifier.gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/payload_verifier.v
	cp $(LAYOUT_DIR)/6_final.spef $(VIEWS_DIR)/payload_verifier.spef
	cp $(LAYOUT_DIR)/6_final.sdc $(VIEWS_DIR)/payload_verifier.sdc
	rm $(VIEWS_DIR)/model.sdc
	ls -l $(VIEWS)

views: $(VIEWS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) IMAGE_FILE=doc/layout.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/layout/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Clock tree limits of the routed layout, in ps
CLOCK_INSERTION_PS ?= 350
CLOCK_SKEW_PS      ?= 60
MACRO_OFFSET_PS    ?= 40

check-clocks: $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(LAYOUT_DIR)/6_final.spef \
	    LAYOUT_SDC=$(LAYOUT_DIR)/6_final.sdc REPORT_FILE=$(BUILD)/layout/clocks.rpt \
	    INSERTION_MAX_PS=$(CLOCK_INSERTION_PS) SKEW_MAX_PS=$(CLOCK_SKEW_PS) MACRO_OFFSET_PS=$(MACRO_OFFSET_PS) \
	    openroad -no_splash -exit scripts/clock_report.tcl > $(BUILD)/layout/clocks.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/clocks.log; exit 1; }
	cat $(BUILD)/layout/clocks.rpt

check-cells: $(PLACE_DEF) $(APPROVED_LIST)
	tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(PLACE_DEF)

slvt-share: $(PLACE_DEF)
	tclsh scripts/slvt_share.tcl $(PLACE_DEF)

CHECK_LAYOUT = FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_DEF) $(PLACE_DEF)
	CHECK_STAGE=floorplan LAYOUT_DEF=$(FLOORPLAN_DEF) $(CHECK_LAYOUT)
	CHECK_STAGE=placed LAYOUT_DEF=$(PLACE_DEF) $(CHECK_LAYOUT)

# The routed netlist is the one proved; equivalence-placed serves the
# landing checks, which stop after placement.
equivalence: $(FINAL_NETLIST)
	$(call equivalence_run,$(abspath $(FINAL_NETLIST)))

equivalence-placed: $(PLACE_NETLIST)
	$(call equivalence_run,$(abspath $(PLACE_NETLIST)))

early: $(PLACE_DEF)
	signoff run signoff/payload_verifier.toml -j $(THREADS) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every step runs, and the target fails at the end if any of them failed.
# The scan shift simulation and the reset check come from their own
# include, on the routed netlist.
SIGNOFF_STEPS = \
    "signoff:$(SIGNOFF) --out $(BUILD)/signoff/payload_verifier" \
    "check-cells:tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(FINAL_DEF)" \
    "slvt-share:tclsh scripts/slvt_share.tcl $(FINAL_DEF)" \
    "check-floorplan:$(MAKE) --no-print-directory check-floorplan" \
    "check-clocks:$(MAKE) --no-print-directory check-clocks" \
    "equivalence:$(MAKE) --no-print-directory equivalence" \
    "scan-sim:$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST)" \
    "xcheck:$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_NETLIST)" \
    "eco-trial:$(MAKE) --no-print-directory eco-trial"

signoff: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(APPROVED_LIST)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    name=$${step%%:*}; \
	    echo "=== $$name"; \
	    bash -c "$${step#*:}" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed"

-include tb/bench.mk model/model.mk
-include scripts/checks.mk
include formal/formal.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_steps.sh
