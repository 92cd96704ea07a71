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

.PHONY: release12 release12-place release12-cts release12-grt release12-route release12-views release12-view-reference
.PHONY: release12-check-lef release12-check-model release12-equivalence release12-floorplan release12-picture
.PHONY: release12-signoff signoff-all release12-clock-picture
.PHONY: release12-check-cells-placed release12-slvt-placed release12-floorplan-placed release12-pins-placed release12-equivalence-placed release12-early
.PHONY: all cells synth floorplan place cts grt route eco eco-trial eco1 eco1-source eco1-synth eco1-equivalence eco1-clocks eco1-floorplan eco1-signoff eco1-views eco1-view-reference eco1-check-lef eco1-check-model final views base-views view-reference check-lef check-model picture eco1-picture signoff check-clocks equivalence equivalence-placed early check-floorplan check-cells slvt-share margins FORCE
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

# The flow call as a layout stamp sees it. Paths count from the project's
# root, so that a build copied to another folder keeps its stamps. The
# thread count is left out because the layout is the same at any count.
LAYOUT_STAMP = $(filter-out NUM_CORES=%,$(subst $(CURDIR),.,$(subst $(CURDIR)/,,$(LAYOUT_MAKE))))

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
	$(call stamp,$(SYNTH_NETLIST) $(DONT_USE_LIST) $(FLOW_SETTINGS) $(FLOORPLAN_INPUTS),$(LAYOUT_STAMP))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.stamp
	$(LAYOUT_MAKE) clean_synth clean_floorplan
	$(LAYOUT_MAKE) do-yosys do-1_synth do-floorplan

$(STAMPS)/place.stamp: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) $(FLOW_SETTINGS) $(PLACE_INPUTS),$(LAYOUT_STAMP))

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
	$(call stamp,$(PLACE_ODB) $(FLOW_SETTINGS) $(CTS_INPUTS),$(LAYOUT_STAMP))

$(CTS_ODB): $(STAMPS)/cts.stamp
	$(LAYOUT_MAKE) clean_cts
	$(LAYOUT_MAKE) do-cts

$(STAMPS)/grt.stamp: FORCE | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(FLOW_SETTINGS),$(LAYOUT_STAMP))

$(GRT_ODB): $(STAMPS)/grt.stamp
	$(LAYOUT_MAKE) clean_route
	$(LAYOUT_MAKE) do-5_1_grt

$(STAMPS)/route.stamp: FORCE | $(GRT_ODB)
	$(call stamp,$(GRT_ODB) $(FLOW_SETTINGS),$(LAYOUT_STAMP))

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
	$(call stamp,$(ROUTE_ODB) flow/eco.tcl $(ROUTED_SPEF)/SS.spef $(ROUTED_SPEF)/FF.spef,$(LAYOUT_STAMP))

$(ECO_ODB): $(STAMPS)/eco.stamp
	rm -f $@
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_PARASITICS="slow $(abspath $(ROUTED_SPEF))/SS.spef fast $(abspath $(ROUTED_SPEF))/FF.spef"
	test -s $@

$(STAMPS)/finish.stamp: FORCE | $(ECO_ODB)
	$(call stamp,$(ECO_ODB) $(FLOW_SETTINGS) flow/final_report.tcl,$(LAYOUT_STAMP))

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

VIEWS_DIR      = $(BUILD)/views
VIEWS_SIGNOFF  = $(BUILD)/signoff/extracted
VIEWS_SPEF     = $(VIEWS_SIGNOFF)/parasitics
VIEW_THREADS  ?= 4
VIEW_CORNERS   = SS FF
VIEW_MODES     = func shift
VIEW           = $(VIEWS_DIR)/payload_verifier

VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_shift_$(corner).lib)
VIEWS = $(VIEW).odb $(VIEW).def $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_power.v $(VIEW)_cells.rpt \
    $(foreach corner,SS TT FF,$(VIEW)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc) $(VIEW_MODELS)

# Sign-off's own extraction of the final layout, the parasitics it times
$(VIEWS_SPEF)/SS.spef $(VIEWS_SPEF)/TT.spef $(VIEWS_SPEF)/FF.spef &: $(FINAL_DEF)
	$(SIGNOFF) --only parasitics --out $(VIEWS_SIGNOFF) > $(BUILD)/layout/extracted.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/extracted.log; exit 1; }
	@tail -1 $(BUILD)/layout/extracted.log
	test -s $(VIEWS_SPEF)/SS.spef -a -s $(VIEWS_SPEF)/TT.spef -a -s $(VIEWS_SPEF)/FF.spef

# view_session SCRIPT,LOG,CORNER,SETTINGS,VARIANT: one run of the router's shell
view_session = $(LAYOUT_MAKE) FLOW_VARIANT=$(5) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/$(1) \
    RUN_LOG_NAME_STEM=7_views_$(2) CORNERS=$(3) $(4) > /dev/null

# view_recipe VIEWS_DIR,SPEF_DIR,LAYOUT_DIR,VARIANT,DEF,GDS,NETLIST. Each model
# is written in a session of its own, from its mode's SDC without
# set_driving_cell. With both corners loaded the fast model takes the slow
# clock-to-output, and the driver would be added to every arc.
define view_recipe
	rm -rf $(1) && mkdir -p $(1)/work
	$(call view_session,view_layout.tcl,layout,slow,VIEW=$(abspath $(1))/payload_verifier,$(4))
	for mode in $(VIEW_MODES); do \
	    $(call view_session,view_mode.tcl,$$mode,slow,VIEW_MODE=$$mode VIEW_SPEF=$(abspath $(2))/SS.spef \
	        VIEW_SDC=$(abspath $(1))/work/written_$$mode.sdc,$(4)) || exit 1; \
	    { echo "# Generated by make views: constraints/$$mode.sdc for the final netlist"; \
	      grep -v 'generated-by:' $(1)/work/written_$$mode.sdc; } > $(1)/payload_verifier_$$mode.sdc; \
	    grep -v '^set_driving_cell' $(1)/payload_verifier_$$mode.sdc > $(1)/work/$$mode.sdc; \
	done
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    name=$$([ $$mode = func ] && echo $$corner || echo shift_$$corner); \
	    role=$$([ $$corner = FF ] && echo fast || echo slow); \
	    $(call view_session,view_model.tcl,$$name,$$role,VIEW_LIBRARY=payload_verifier_$$name \
	        VIEW_SDC=$(abspath $(1))/work/$$mode.sdc VIEW_SPEF=$(abspath $(2))/$$corner.spef \
	        VIEW_LIB=$(abspath $(1))/work/$$name.lib,$(4)) || exit 1; \
	    { echo "/* Generated by make views: $$mode mode at $$corner, from $(2)/$$corner.spef */"; \
	      grep -v 'generated-by:' $(1)/work/$$name.lib; } > $(1)/payload_verifier_$$name.lib; \
	done; done
	{ echo "# Generated by make views: abstract of the final layout"; grep -v 'generated-by:' $(1)/work/abstract.lef; } \
	    > $(1)/payload_verifier.lef
	for corner in SS TT FF; do cp $(2)/$$corner.spef $(1)/payload_verifier_$$corner.spef; done
	cp $(3)/6_final.odb $(1)/payload_verifier.odb
	cp $(5) $(1)/payload_verifier.def
	cp $(6) $(1)/payload_verifier.gds
	cp $(7) $(1)/payload_verifier.v
	rm -r $(1)/work
endef

$(VIEWS) &: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(VIEWS_SPEF)/SS.spef flow/view_layout.tcl flow/view_mode.tcl \
        flow/view_model.tcl constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/ports.sdc
	$(call view_recipe,$(VIEWS_DIR),$(VIEWS_SPEF),$(LAYOUT_DIR),base,$(FINAL_DEF),$(FINAL_GDS),$(FINAL_NETLIST))
	ls -l $(VIEWS)

base-views: $(VIEWS)

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

VIEW_CHECKS = $(BUILD)/checks/views

# Flat timing of the port paths of each mode and corner, which the models
# must repeat. port_timing MODE,DEF,SPEF_DIR,CHECKS_DIR: from a routed DEF
# and that corner's SPEF
define port_timing
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* LAYOUT_DEF=$(2) LAYOUT_SPEF=$(3)/$*.spef \
	    LAYOUT_SDC=constraints/$(1).sdc PORT_TIMING=$@.new LIBERTY_COPIES=$(4)/liberty_$(1)_$* \
	    openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -20 $(@:.tsv=.log); exit 1; }
	mv $@.new $@
endef

MODE_SDC_PARTS = scripts/port_timing.tcl constraints/clocks.sdc constraints/ports.sdc

$(VIEW_CHECKS)/func_%.tsv: $(FINAL_DEF) $(VIEWS_SPEF)/%.spef constraints/func.sdc $(MODE_SDC_PARTS)
	$(call port_timing,func,$(FINAL_DEF),$(VIEWS_SPEF),$(VIEW_CHECKS))

$(VIEW_CHECKS)/shift_%.tsv: $(FINAL_DEF) $(VIEWS_SPEF)/%.spef constraints/shift.sdc $(MODE_SDC_PARTS)
	$(call port_timing,shift,$(FINAL_DEF),$(VIEWS_SPEF),$(VIEW_CHECKS))

view-reference: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(mode)_$(corner).tsv))

# The view and the reference timing that check-lef and check-model judge:
# 1.0's unless named on the command line
CHECK_VIEW      ?= $(VIEW)
CHECK_REFERENCE ?= $(VIEW_CHECKS)

check-lef:
	python3 scripts/check_lef.py --lef $(CHECK_VIEW).lef --gds $(CHECK_VIEW).gds --def $(CHECK_VIEW).def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --doc doc/integration.rst

# A model gives each input's routed net as one lumped load, and the
# differences grow with that load, to 7 ps at SS on s_axis_tdata[73]
# (17.7 fF). The bound is 10 ps, 1% of the clk period.
MODEL_TOLERANCE_PS ?= 10

check-model:
	@failed=""; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    model=$(CHECK_VIEW)_$$([ $$mode = func ] && echo $$corner || echo shift_$$corner).lib; \
	    python3 scripts/check_model.py --mode $$mode --corner $$corner --model $$model \
	        --driver-lib $$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$${corner}_nldm_2*.lib* | head -1) \
	        --reference $(CHECK_REFERENCE)/$${mode}_$$corner.tsv --mode-sdc $(CHECK_VIEW)_$$mode.sdc \
	        --limits signoff/payload_verifier.limits.toml --netlist $(CHECK_VIEW).v --work $(CHECK_REFERENCE)/$${mode}_$$corner \
	        --tolerance-ps $(MODEL_TOLERANCE_PS) --platform $(PLATFORM_DIR) || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "model check failed at:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) IMAGE_FILE=doc/layout.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/layout/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/picture.log; exit 1; }

eco1-picture: $(ECO1_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO1_DEF) IMAGE_FILE=doc/layout_1.1.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/layout/picture_eco1.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/picture_eco1.log; exit 1; }

# ----------------------------------------------------------------------------
# Release 1.1: functional ECO on the routed 1.0 layout
# ----------------------------------------------------------------------------

# The 1.0 RTL stays as released. The 1.1 RTL, model and testbench are the
# committed sources with the patches of eco/ applied, in a copy. Its design
# description for sign-off, build/eco1/design.json, names the copy's files
# by their paths from the project's root.
ECO1_DIR       = $(BUILD)/eco1
ECO1_SRC       = $(ECO1_DIR)/src
ECO1_PATCHES   = eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(STAMPS)/eco1_source.stamp: FORCE
	bash scripts/eco_source.sh $(ECO1_SRC) $(ECO1_PATCHES)
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_DIR)/design.json
	@mkdir -p $(dir $@)
	@find $(ECO1_SRC) -type f | sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1-source: $(STAMPS)/eco1_source.stamp

# Synthesis of the 1.1 RTL gives the netlist that the ECO layout is proved
# against; the ECO itself is the script below.
ECO1_SYNTH_DIR     = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/payload_verifier.v

$(STAMPS)/eco1_synth.stamp: FORCE | $(STAMPS)/eco1_source.stamp $(DONT_USE_LIST)
	$(call stamp,$(ECO1_RTL_FILES) $(SYNTH_INPUTS) $(DONT_USE_LIST),XBAR_BYTES=$(XBAR_BYTES) $(RTL_FILES))

$(ECO1_SYNTH_NETLIST): private RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(STAMPS)/eco1_synth.stamp
	rm -rf $(ECO1_SYNTH_DIR) && mkdir -p $(ECO1_SYNTH_DIR)
	$(call synth_run,$(ECO1_SYNTH_DIR))
	tclsh scripts/check_cells.tcl $(APPROVED_LIST) $@

eco1-synth: $(ECO1_SYNTH_NETLIST)

# The ECO starts from the final 1.0 database, with the parasitics that
# sign-off extracted from it.
ECO1_LAYOUT_DIR = $(ORFS_HOME)/results/asap7/payload_verifier/eco1
ECO1_ODB        = $(ECO1_LAYOUT_DIR)/6_1_fill.odb
ECO1_DEF        = $(BUILD)/layout/payload_verifier_eco1.def
ECO1_GDS        = $(BUILD)/layout/payload_verifier_eco1.gds
ECO1_NETLIST    = $(BUILD)/layout/payload_verifier_eco1.v
ECO1_LAYOUT     = $(LAYOUT_MAKE) FLOW_VARIANT=eco1

$(STAMPS)/eco1.stamp: FORCE | $(FINAL_DEF) $(VIEWS_SPEF)/SS.spef
	$(call stamp,$(LAYOUT_DIR)/6_final.odb flow/eco1.tcl $(VIEWS_SPEF)/SS.spef $(VIEWS_SPEF)/FF.spef $(FLOW_SETTINGS),$(LAYOUT_STAMP))

$(ECO1_ODB): $(STAMPS)/eco1.stamp
	rm -rf $(ECO1_LAYOUT_DIR) $(ORFS_HOME)/logs/asap7/payload_verifier/eco1 $(ORFS_HOME)/reports/asap7/payload_verifier/eco1
	mkdir -p $(ECO1_LAYOUT_DIR)
	cp $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.sdc $(ECO1_LAYOUT_DIR)/
	$(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_1_eco \
	    ECO_PARASITICS="slow $(abspath $(VIEWS_SPEF))/SS.spef fast $(abspath $(VIEWS_SPEF))/FF.spef"
	test -s $@

$(ECO1_DEF) $(ECO1_GDS) $(ECO1_NETLIST) &: $(ECO1_ODB)
	$(ECO1_LAYOUT) do-6_final.sdc do-6_report do-gds
	cp $(ECO1_LAYOUT_DIR)/6_final.def $(ECO1_DEF)
	cp $(ECO1_LAYOUT_DIR)/6_final.gds $(ECO1_GDS)
	cp $(ECO1_LAYOUT_DIR)/6_final.v $(ECO1_NETLIST)

eco1: $(ECO1_DEF) $(ECO1_GDS) $(ECO1_NETLIST)

# Release 1.1 views, from the ECO database and the ECO configuration's own
# extraction
ECO1_VIEWS_DIR     = $(BUILD)/views_eco1
ECO1_VIEWS_SIGNOFF = $(BUILD)/signoff/extracted_eco1
ECO1_VIEWS_SPEF    = $(ECO1_VIEWS_SIGNOFF)/parasitics
ECO1_VIEWS         = $(patsubst $(VIEWS_DIR)/%,$(ECO1_VIEWS_DIR)/%,$(VIEWS))

$(ECO1_VIEWS_SPEF)/SS.spef $(ECO1_VIEWS_SPEF)/TT.spef $(ECO1_VIEWS_SPEF)/FF.spef &: $(ECO1_DEF) $(ECO1_GDS) \
        | $(STAMPS)/eco1_source.stamp
	$(ECO1_SIGNOFF) --only parasitics --out $(ECO1_VIEWS_SIGNOFF) > $(BUILD)/layout/extracted_eco1.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/extracted_eco1.log; exit 1; }
	@tail -1 $(BUILD)/layout/extracted_eco1.log
	test -s $(ECO1_VIEWS_SPEF)/SS.spef -a -s $(ECO1_VIEWS_SPEF)/TT.spef -a -s $(ECO1_VIEWS_SPEF)/FF.spef

$(ECO1_VIEWS) &: $(ECO1_DEF) $(ECO1_GDS) $(ECO1_NETLIST) $(ECO1_VIEWS_SPEF)/SS.spef flow/view_layout.tcl flow/view_mode.tcl \
        flow/view_model.tcl constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/ports.sdc
	$(call view_recipe,$(ECO1_VIEWS_DIR),$(ECO1_VIEWS_SPEF),$(ECO1_LAYOUT_DIR),eco1,$(ECO1_DEF),$(ECO1_GDS),$(ECO1_NETLIST))
	ls -l $(ECO1_VIEWS)

eco1-views: $(ECO1_VIEWS)

# The 1.1 views' checks: the abstract against the ECO layout, and each
# timing model against flat timing of the ECO layout's port paths. The
# sub-make runs check-lef and check-model alone, with the 1.1 view and its
# reference timing named on its command line.
ECO1_VIEW        = $(ECO1_VIEWS_DIR)/payload_verifier
ECO1_VIEW_CHECKS = $(BUILD)/checks/views_eco1

$(ECO1_VIEW_CHECKS)/func_%.tsv: $(ECO1_DEF) $(ECO1_VIEWS_SPEF)/%.spef constraints/func.sdc $(MODE_SDC_PARTS)
	$(call port_timing,func,$(ECO1_DEF),$(ECO1_VIEWS_SPEF),$(ECO1_VIEW_CHECKS))

$(ECO1_VIEW_CHECKS)/shift_%.tsv: $(ECO1_DEF) $(ECO1_VIEWS_SPEF)/%.spef constraints/shift.sdc $(MODE_SDC_PARTS)
	$(call port_timing,shift,$(ECO1_DEF),$(ECO1_VIEWS_SPEF),$(ECO1_VIEW_CHECKS))

eco1-view-reference: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEW_CHECKS)/$(mode)_$(corner).tsv))

eco1-check-lef: $(ECO1_VIEWS)
	$(MAKE) --no-print-directory check-lef CHECK_VIEW=$(ECO1_VIEW)

eco1-check-model: $(ECO1_VIEWS) eco1-view-reference
	$(MAKE) --no-print-directory check-model CHECK_VIEW=$(ECO1_VIEW) CHECK_REFERENCE=$(ECO1_VIEW_CHECKS)

# ----------------------------------------------------------------------------
# Release 1.1: own checks on the ECO layout
# ----------------------------------------------------------------------------

ECO1_CHECKS = $(BUILD)/checks/eco1

# The overrides are private, so that the 1.0 stages behind these targets
# keep the 1.0 sources.

eco1-equivalence: private RTL_FILES := $(ECO1_RTL_FILES)
eco1-equivalence: private SYNTH_DIR := $(ECO1_SYNTH_DIR)
eco1-equivalence: private EQ_DIR := $(abspath $(BUILD))/equivalence_eco1
eco1-equivalence: $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST)
	$(call equivalence_run,$(abspath $(ECO1_NETLIST)))

eco1-clocks: $(ECO1_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(ECO1_DEF) LAYOUT_SPEF=$(ECO1_LAYOUT_DIR)/6_final.spef \
	    LAYOUT_SDC=$(ECO1_LAYOUT_DIR)/6_final.sdc REPORT_FILE=$(BUILD)/layout/clocks_eco1.rpt \
	    INSERTION_MAX_PS=$(CLOCK_INSERTION_PS) SKEW_MAX_PS=$(CLOCK_SKEW_PS) MACRO_OFFSET_PS=$(MACRO_OFFSET_PS) \
	    openroad -no_splash -exit scripts/clock_report.tcl > $(BUILD)/layout/clocks_eco1.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/clocks_eco1.log; exit 1; }
	cat $(BUILD)/layout/clocks_eco1.rpt

eco1-floorplan: $(ECO1_DEF)
	CHECK_STAGE=placed LAYOUT_DEF=$(ECO1_DEF) $(CHECK_LAYOUT)

ECO1_SIGNOFF = signoff run signoff/payload_verifier_eco1.toml -j $(SIGNOFF_CORES) -D build=$(abspath $(BUILD))

ECO1_SIGNOFF_STEPS = \
    "eco1-check-lef:$(MAKE) --no-print-directory eco1-check-lef" \
    "eco1-check-model:$(MAKE) --no-print-directory eco1-check-model" \
    "eco1-signoff:$(ECO1_SIGNOFF) $(RELEASE_BARS) --out $(BUILD)/signoff/payload_verifier_eco1" \
    "eco1-check-cells:tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(ECO1_DEF)" \
    "eco1-slvt-share:tclsh scripts/slvt_share.tcl $(ECO1_DEF)" \
    "eco1-floorplan:$(MAKE) --no-print-directory eco1-floorplan" \
    "eco1-clocks:$(MAKE) --no-print-directory eco1-clocks" \
    "eco1-equivalence:$(MAKE) --no-print-directory eco1-equivalence" \
    "eco1-scan-sim:$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO1_NETLIST) SCAN_DIR=$(ECO1_CHECKS)/scan" \
    "eco1-xcheck:$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO1_NETLIST) XCHECK_DIR=$(ECO1_CHECKS)/xcheck"

eco1-signoff: $(ECO1_DEF) $(ECO1_GDS) $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST) $(ECO1_VIEWS) $(APPROVED_LIST)
	@failed=""; \
	for step in $(ECO1_SIGNOFF_STEPS); do \
	    name=$${step%%:*}; \
	    echo "=== $$name"; \
	    bash -c "$${step#*:}" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO signoff steps failed:$$failed"; exit 1; fi; \
	echo "ECO signoff steps passed"

# ----------------------------------------------------------------------------
# Release 1.2: new layout of the 1.1 function
# ----------------------------------------------------------------------------

# Release 1.2 lays out the 1.1 netlist afresh with the 1.0 floorplan, pins
# and placement scripts, and its own clock tree, scan order and hold repair
# (flow/release12). It keeps the 1.1 abstract.
RELEASE12_LAYOUT_DIR = $(ORFS_HOME)/results/asap7/payload_verifier/release12
RELEASE12_CONFIG     = flow/release12/config.mk
RELEASE12_LAYOUT     = $(LAYOUT_MAKE) FLOW_VARIANT=release12 DESIGN_CONFIG=$(CURDIR)/$(RELEASE12_CONFIG) \
    SYNTH_NETLIST=$(abspath $(ECO1_SYNTH_NETLIST))
RELEASE12_STAMP      = $(filter-out NUM_CORES=%,$(subst $(CURDIR),.,$(subst $(CURDIR)/,,$(RELEASE12_LAYOUT))))
RELEASE12_SETTINGS   = $(RELEASE12_CONFIG) constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc
RELEASE12_CTS_INPUTS = $(addprefix flow/release12/,clock_tree.tcl clock_repair.tcl scan_order.tcl hold_repair.tcl \
    macro_clocks.tsv) $(LAYOUT_TOOL_TCL)
RELEASE12_GRT_INPUTS = flow/release12/route_settings.tcl flow/release12/hold_repair.tcl
RELEASE12_ECO_INPUTS = flow/release12/eco.tcl flow/release12/hold_repair.tcl

RELEASE12_DEF     = $(BUILD)/layout/payload_verifier_release12.def
RELEASE12_GDS     = $(BUILD)/layout/payload_verifier_release12.gds
RELEASE12_NETLIST = $(BUILD)/layout/payload_verifier_release12.v

$(STAMPS)/release12_floorplan.stamp: FORCE | $(ECO1_SYNTH_NETLIST)
	$(call stamp,$(ECO1_SYNTH_NETLIST) $(DONT_USE_LIST) $(RELEASE12_SETTINGS) $(FLOORPLAN_INPUTS),$(RELEASE12_STAMP))

$(RELEASE12_LAYOUT_DIR)/2_floorplan.odb: $(STAMPS)/release12_floorplan.stamp
	$(RELEASE12_LAYOUT) clean_synth clean_floorplan
	$(RELEASE12_LAYOUT) do-yosys do-1_synth do-floorplan

$(STAMPS)/release12_place.stamp: FORCE | $(RELEASE12_LAYOUT_DIR)/2_floorplan.odb
	$(call stamp,$(RELEASE12_LAYOUT_DIR)/2_floorplan.odb $(RELEASE12_SETTINGS) flow/release12/pins.tcl \
	    views/release_1.1/payload_verifier.lef flow/scan_stitch.tcl,$(RELEASE12_STAMP))

$(RELEASE12_LAYOUT_DIR)/3_place.odb: $(STAMPS)/release12_place.stamp
	$(RELEASE12_LAYOUT) clean_place
	$(RELEASE12_LAYOUT) do-place

$(STAMPS)/release12_cts.stamp: FORCE | $(RELEASE12_LAYOUT_DIR)/3_place.odb
	$(call stamp,$(RELEASE12_LAYOUT_DIR)/3_place.odb $(RELEASE12_SETTINGS) $(RELEASE12_CTS_INPUTS),$(RELEASE12_STAMP))

$(RELEASE12_LAYOUT_DIR)/4_cts.odb: $(STAMPS)/release12_cts.stamp
	$(RELEASE12_LAYOUT) clean_cts
	$(RELEASE12_LAYOUT) do-cts

$(STAMPS)/release12_grt.stamp: FORCE | $(RELEASE12_LAYOUT_DIR)/4_cts.odb
	$(call stamp,$(RELEASE12_LAYOUT_DIR)/4_cts.odb $(RELEASE12_SETTINGS) $(RELEASE12_GRT_INPUTS),$(RELEASE12_STAMP))

$(RELEASE12_LAYOUT_DIR)/5_1_grt.odb: $(STAMPS)/release12_grt.stamp
	$(RELEASE12_LAYOUT) clean_route
	$(RELEASE12_LAYOUT) do-5_1_grt

$(STAMPS)/release12_route.stamp: FORCE | $(RELEASE12_LAYOUT_DIR)/5_1_grt.odb
	$(call stamp,$(RELEASE12_LAYOUT_DIR)/5_1_grt.odb $(RELEASE12_SETTINGS),$(RELEASE12_STAMP))

$(RELEASE12_LAYOUT_DIR)/5_3_fillcell.odb: $(STAMPS)/release12_route.stamp
	$(RELEASE12_LAYOUT) do-5_2_route do-5_3_fillcell

$(BUILD)/layout/release12_route.def: $(RELEASE12_LAYOUT_DIR)/5_3_fillcell.odb
	@mkdir -p $(dir $@)
	$(call layout_def,$(abspath $<),$(abspath $@))

RELEASE12_FLOORPLAN_DEF = $(BUILD)/layout/release12_floorplan.def
RELEASE12_PLACE_DEF     = $(BUILD)/layout/release12_place.def
RELEASE12_PLACE_NETLIST = $(BUILD)/layout/release12_place.v

$(RELEASE12_FLOORPLAN_DEF): $(RELEASE12_LAYOUT_DIR)/2_floorplan.odb
	@mkdir -p $(dir $@)
	$(call layout_def,$(abspath $<),$(abspath $@))

$(RELEASE12_PLACE_DEF): $(RELEASE12_LAYOUT_DIR)/3_place.odb
	@mkdir -p $(dir $@)
	$(call layout_def,$(abspath $<),$(abspath $@))

$(RELEASE12_PLACE_NETLIST): $(RELEASE12_LAYOUT_DIR)/3_place.odb
	@mkdir -p $(dir $@)
	$(call layout_netlist,$(abspath $<),$(abspath $@))

RELEASE12_PLACE_LEF = $(BUILD)/layout/release12_place.lef

$(RELEASE12_PLACE_LEF): $(RELEASE12_LAYOUT_DIR)/3_place.odb
	@mkdir -p $(dir $@)
	$(call layout_abstract,$(abspath $<),$(abspath $@))

release12-place: $(RELEASE12_LAYOUT_DIR)/3_place.odb $(RELEASE12_FLOORPLAN_DEF) $(RELEASE12_PLACE_DEF)
release12-cts: $(RELEASE12_LAYOUT_DIR)/4_cts.odb
release12-grt: $(RELEASE12_LAYOUT_DIR)/5_1_grt.odb
release12-route: $(BUILD)/layout/release12_route.def

# The last repairs read sign-off's parasitics of the routed layout, as in 1.0.
RELEASE12_SIGNOFF         = signoff run signoff/payload_verifier_release12.toml -j $(SIGNOFF_CORES) -D build=$(abspath $(BUILD))
RELEASE12_ROUTED_SIGNOFF  = $(BUILD)/signoff/release12_routed
RELEASE12_ROUTED_SPEF     = $(RELEASE12_ROUTED_SIGNOFF)/parasitics

$(RELEASE12_ROUTED_SIGNOFF)/report.json: $(BUILD)/layout/release12_route.def | $(STAMPS)/eco1_source.stamp
	-$(RELEASE12_SIGNOFF) --only slack,electrical -D layout=release12_route --out $(RELEASE12_ROUTED_SIGNOFF) \
	    > $(BUILD)/layout/release12_routed_signoff.log 2>&1
	@tail -3 $(BUILD)/layout/release12_routed_signoff.log
	test -s $(RELEASE12_ROUTED_SPEF)/SS.spef -a -s $(RELEASE12_ROUTED_SPEF)/FF.spef

$(STAMPS)/release12_eco.stamp: FORCE | $(RELEASE12_ROUTED_SIGNOFF)/report.json
	$(call stamp,$(RELEASE12_LAYOUT_DIR)/5_3_fillcell.odb $(RELEASE12_ECO_INPUTS) $(RELEASE12_ROUTED_SPEF)/SS.spef \
	    $(RELEASE12_ROUTED_SPEF)/FF.spef,$(RELEASE12_STAMP))

$(RELEASE12_LAYOUT_DIR)/5_route.odb: $(STAMPS)/release12_eco.stamp
	rm -f $@
	$(RELEASE12_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/release12/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_PARASITICS="slow $(abspath $(RELEASE12_ROUTED_SPEF))/SS.spef fast $(abspath $(RELEASE12_ROUTED_SPEF))/FF.spef"
	test -s $@

$(STAMPS)/release12_finish.stamp: FORCE | $(RELEASE12_LAYOUT_DIR)/5_route.odb
	$(call stamp,$(RELEASE12_LAYOUT_DIR)/5_route.odb $(RELEASE12_SETTINGS) flow/final_report.tcl,$(RELEASE12_STAMP))

$(RELEASE12_DEF) $(RELEASE12_GDS) $(RELEASE12_NETLIST) &: $(STAMPS)/release12_finish.stamp
	$(RELEASE12_LAYOUT) clean_finish
	$(RELEASE12_LAYOUT) do-finish do-gds
	cp $(RELEASE12_LAYOUT_DIR)/6_final.def $(RELEASE12_DEF)
	cp $(RELEASE12_LAYOUT_DIR)/6_final.gds $(RELEASE12_GDS)
	cp $(RELEASE12_LAYOUT_DIR)/6_final.v $(RELEASE12_NETLIST)

release12: $(RELEASE12_DEF) $(RELEASE12_GDS) $(RELEASE12_NETLIST)

# Release 1.2 views, from its final layout and its own extraction
RELEASE12_VIEWS_DIR     = $(BUILD)/views_release12
RELEASE12_VIEWS_SIGNOFF = $(BUILD)/signoff/extracted_release12
RELEASE12_VIEWS_SPEF    = $(RELEASE12_VIEWS_SIGNOFF)/parasitics
RELEASE12_VIEWS         = $(patsubst $(VIEWS_DIR)/%,$(RELEASE12_VIEWS_DIR)/%,$(VIEWS))
RELEASE12_VIEW          = $(RELEASE12_VIEWS_DIR)/payload_verifier
RELEASE12_VIEW_CHECKS   = $(BUILD)/checks/views_release12

$(RELEASE12_VIEWS_SPEF)/SS.spef $(RELEASE12_VIEWS_SPEF)/TT.spef $(RELEASE12_VIEWS_SPEF)/FF.spef &: $(RELEASE12_DEF) \
        $(RELEASE12_GDS) | $(STAMPS)/eco1_source.stamp
	$(RELEASE12_SIGNOFF) --only parasitics --out $(RELEASE12_VIEWS_SIGNOFF) > $(BUILD)/layout/extracted_release12.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/extracted_release12.log; exit 1; }
	@tail -1 $(BUILD)/layout/extracted_release12.log
	test -s $(RELEASE12_VIEWS_SPEF)/SS.spef -a -s $(RELEASE12_VIEWS_SPEF)/TT.spef -a -s $(RELEASE12_VIEWS_SPEF)/FF.spef

$(RELEASE12_VIEWS) &: $(RELEASE12_DEF) $(RELEASE12_GDS) $(RELEASE12_NETLIST) $(RELEASE12_VIEWS_SPEF)/SS.spef \
        flow/view_layout.tcl flow/view_mode.tcl flow/view_model.tcl constraints/func.sdc constraints/shift.sdc \
        constraints/clocks.sdc constraints/ports.sdc
	$(call view_recipe,$(RELEASE12_VIEWS_DIR),$(RELEASE12_VIEWS_SPEF),$(RELEASE12_LAYOUT_DIR),release12,$(RELEASE12_DEF),$(RELEASE12_GDS),$(RELEASE12_NETLIST))
	ls -l $(RELEASE12_VIEWS)

release12-views: $(RELEASE12_VIEWS)

$(RELEASE12_VIEW_CHECKS)/func_%.tsv: $(RELEASE12_DEF) $(RELEASE12_VIEWS_SPEF)/%.spef constraints/func.sdc $(MODE_SDC_PARTS)
	$(call port_timing,func,$(RELEASE12_DEF),$(RELEASE12_VIEWS_SPEF),$(RELEASE12_VIEW_CHECKS))

$(RELEASE12_VIEW_CHECKS)/shift_%.tsv: $(RELEASE12_DEF) $(RELEASE12_VIEWS_SPEF)/%.spef constraints/shift.sdc $(MODE_SDC_PARTS)
	$(call port_timing,shift,$(RELEASE12_DEF),$(RELEASE12_VIEWS_SPEF),$(RELEASE12_VIEW_CHECKS))

release12-view-reference: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(RELEASE12_VIEW_CHECKS)/$(mode)_$(corner).tsv))

release12-check-lef: $(RELEASE12_VIEWS)
	$(MAKE) --no-print-directory check-lef CHECK_VIEW=$(RELEASE12_VIEW)

release12-check-model: $(RELEASE12_VIEWS) release12-view-reference
	$(MAKE) --no-print-directory check-model CHECK_VIEW=$(RELEASE12_VIEW) CHECK_REFERENCE=$(RELEASE12_VIEW_CHECKS)

# make views builds the newest release's views; base-views and eco1-views
# build those of 1.0 and 1.1.
views: $(RELEASE12_VIEWS)

# ----------------------------------------------------------------------------
# Release 1.2: own checks and sign-off
# ----------------------------------------------------------------------------

RELEASE12_CHECKS = $(BUILD)/checks/release12

release12-equivalence: private RTL_FILES := $(ECO1_RTL_FILES)
release12-equivalence: private SYNTH_DIR := $(ECO1_SYNTH_DIR)
release12-equivalence: private EQ_DIR := $(abspath $(BUILD))/equivalence_release12
release12-equivalence: $(RELEASE12_NETLIST) $(ECO1_SYNTH_NETLIST)
	$(call equivalence_run,$(abspath $(RELEASE12_NETLIST)))

release12-floorplan: private CHECK_FLOW_CONFIG := $(RELEASE12_CONFIG)
release12-floorplan: $(RELEASE12_DEF)
	CHECK_STAGE=placed LAYOUT_DEF=$(RELEASE12_DEF) $(CHECK_LAYOUT)

# Landing checks of the 1.2 placement
release12-check-cells-placed: $(RELEASE12_PLACE_DEF) $(APPROVED_LIST)
	tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(RELEASE12_PLACE_DEF)

release12-slvt-placed: $(RELEASE12_PLACE_DEF)
	tclsh scripts/slvt_share.tcl $(RELEASE12_PLACE_DEF)

release12-floorplan-placed: private CHECK_FLOW_CONFIG := $(RELEASE12_CONFIG)
release12-floorplan-placed: $(RELEASE12_FLOORPLAN_DEF) $(RELEASE12_PLACE_DEF)
	CHECK_STAGE=floorplan LAYOUT_DEF=$(RELEASE12_FLOORPLAN_DEF) $(CHECK_LAYOUT)
	CHECK_STAGE=placed LAYOUT_DEF=$(RELEASE12_PLACE_DEF) $(CHECK_LAYOUT)

# The pins are placed with the layout, so the placement must already give
# the committed 1.1 abstract's pins, pin order and outline.
release12-pins-placed: $(RELEASE12_PLACE_LEF)
	python3 scripts/compare_lef_pins.py --placed views/release_1.1/payload_verifier.lef $(RELEASE12_PLACE_LEF)

release12-equivalence-placed: private RTL_FILES := $(ECO1_RTL_FILES)
release12-equivalence-placed: private SYNTH_DIR := $(ECO1_SYNTH_DIR)
release12-equivalence-placed: private EQ_DIR := $(abspath $(BUILD))/equivalence_release12_placed
release12-equivalence-placed: $(RELEASE12_PLACE_NETLIST) $(ECO1_SYNTH_NETLIST)
	$(call equivalence_run,$(abspath $(RELEASE12_PLACE_NETLIST)))

release12-early: $(RELEASE12_PLACE_DEF) | $(STAMPS)/eco1_source.stamp
	signoff run signoff/payload_verifier_release12.toml -j $(THREADS) -D build=$(abspath $(BUILD)) \
	    --early $(RELEASE12_PLACE_DEF) --out $(BUILD)/signoff/release12_early

release12-picture: $(RELEASE12_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RELEASE12_DEF) IMAGE_FILE=doc/layout_1.2.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/layout/picture_release12.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/picture_release12.log; exit 1; }

release12-clock-picture: $(RELEASE12_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) $${PYTHON_EXE:-/opt/eda/bin/python} scripts/clock_tree_image.py $< doc/clock_tree_1.2.png

RELEASE12_SIGNOFF_STEPS = \
    "release12-check-lef:$(MAKE) --no-print-directory release12-check-lef" \
    "release12-check-lef-pins:$(MAKE) --no-print-directory check-lef-pins" \
    "release12-check-model:$(MAKE) --no-print-directory release12-check-model" \
    "release12-signoff:$(RELEASE12_SIGNOFF) $(RELEASE_BARS) --out $(BUILD)/signoff/payload_verifier_release12" \
    "release12-check-cells:tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(RELEASE12_DEF)" \
    "release12-slvt-share:tclsh scripts/slvt_share.tcl $(RELEASE12_DEF)" \
    "release12-floorplan:$(MAKE) --no-print-directory release12-floorplan" \
    "release12-clocks:$(MAKE) --no-print-directory check-clocks-release12" \
    "release12-hold-buffers:$(MAKE) --no-print-directory margins-release12" \
    "release12-equivalence:$(MAKE) --no-print-directory release12-equivalence" \
    "release12-scan-sim:$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(RELEASE12_NETLIST) SCAN_DIR=$(RELEASE12_CHECKS)/scan" \
    "release12-xcheck:$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(RELEASE12_NETLIST) XCHECK_DIR=$(RELEASE12_CHECKS)/xcheck"

release12-signoff: $(RELEASE12_DEF) $(RELEASE12_GDS) $(RELEASE12_NETLIST) $(ECO1_SYNTH_NETLIST) $(RELEASE12_VIEWS) \
        $(APPROVED_LIST)
	@failed=""; \
	for step in $(RELEASE12_SIGNOFF_STEPS); do \
	    name=$${step%%:*}; \
	    echo "=== $$name"; \
	    bash -c "$${step#*:}" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 signoff steps failed:$$failed"; exit 1; fi; \
	echo "release 1.2 signoff steps passed"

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

CHECK_FLOW_CONFIG = flow/config.mk
CHECK_LAYOUT      = FLOW_CONFIG=$(CHECK_FLOW_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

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

# Margins left by the sign-off run: endpoints near their limits, and the
# hold buffers by the kind of path they sit on
SIGNOFF_TIMING = $(BUILD)/signoff/payload_verifier/timing

margins: $(FINAL_DEF)
	@for mode in func shift; do \
	    python3 scripts/endpoint_margins.py $(SIGNOFF_TIMING)/$$mode/SS/sta.tsv 0.020 \
	        $(SIGNOFF_TIMING)/$$mode/FF/sta.tsv 0.010 || exit 1; \
	done | tee $(BUILD)/layout/margins.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=constraints/func.sdc \
	    openroad -no_splash -threads $(THREADS) -exit scripts/hold_buffers.tcl > $(BUILD)/layout/hold_buffers.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/hold_buffers.log; exit 1; }
	sed -n '/^no timed hold path/p; /^kind /,/^total /p' $(BUILD)/layout/hold_buffers.log | tee -a $(BUILD)/layout/margins.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every step runs, and the target fails at the end if any of them failed.
# The ECO trial and the views come first, because sign-off compares the
# committed views with the built ones and its planted faults read the
# trial's logs and the views. The scan shift simulation and the reset check come from their own
# include, on the routed netlist.
SIGNOFF_STEPS = \
    "eco-trial:$(MAKE) --no-print-directory eco-trial" \
    "check-lef:$(MAKE) --no-print-directory base-views check-lef" \
    "check-model:$(MAKE) --no-print-directory view-reference check-model" \
    "signoff:$(SIGNOFF) $(RELEASE_BARS) --out $(BUILD)/signoff/payload_verifier" \
    "check-cells:tclsh scripts/check_cells.tcl $(APPROVED_LIST) $(FINAL_DEF)" \
    "slvt-share:tclsh scripts/slvt_share.tcl $(FINAL_DEF)" \
    "check-floorplan:$(MAKE) --no-print-directory check-floorplan" \
    "check-clocks:$(MAKE) --no-print-directory check-clocks" \
    "equivalence:$(MAKE) --no-print-directory equivalence" \
    "scan-sim:$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST)" \
    "xcheck:$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_NETLIST)" \
    "prove-crc-mutant:$(MAKE) --no-print-directory prove-crc-mutant" \
    "prove-pattern-mutant:$(MAKE) --no-print-directory prove-pattern-mutant" \
    "margins:$(MAKE) --no-print-directory margins"

# The floorplan and placed DEFs come first too, since a planted fault of
# sign-off runs the floorplan check on them. With RELEASE=1 every
# configuration's run holds the release bars as well.
RELEASE_BARS = $(if $(RELEASE),--release)

# make signoff signs off the newest release, 1.2, with all its own checks.
# It also rebuilds 1.0 and the 1.1 ECO from their committed scripts and
# compares their final DEFs and netlists with the checksums recorded at
# their releases, so one run in a fresh clone is the release run of 1.2.
signoff: $(FINAL_DEF) $(FINAL_NETLIST) $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST) $(APPROVED_LIST)
	@failed=""; \
	for step in "release-checksums:$(MAKE) --no-print-directory check-release-checksums" \
	        "release12:$(MAKE) --no-print-directory release12 release12-views" \
	        "release12-signoff:$(MAKE) --no-print-directory release12-signoff"; do \
	    name=$${step%%:*}; \
	    echo "=== $$name"; \
	    bash -c "$${step#*:}" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed"

# make signoff-all runs all three configurations with their own checks:
# 1.0, then the 1.1 ECO on its database, then 1.2.
signoff-all: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(APPROVED_LIST) $(FLOORPLAN_DEF) $(PLACE_DEF)
	@failed=""; \
	for step in $(SIGNOFF_STEPS) "eco1:$(MAKE) --no-print-directory eco1 eco1-synth" \
	        "eco1-views:$(MAKE) --no-print-directory eco1-views" $(ECO1_SIGNOFF_STEPS) \
	        "release12:$(MAKE) --no-print-directory release12 release12-views" \
	        "release12-signoff:$(MAKE) --no-print-directory release12-signoff"; do \
	    name=$${step%%:*}; \
	    echo "=== $$name"; \
	    bash -c "$${step#*:}" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed"

-include tb/bench.mk model/model.mk
-include scripts/checks.mk
include scripts/hold_cause.mk
include scripts/release_checks.mk
include formal/formal.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_steps.sh
