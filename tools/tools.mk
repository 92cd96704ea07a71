# ============================================================================
# tools.mk
# Tool commands of the flow
# ============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck

MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLOW_LIBS  = $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*))) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT = tools/synth.tcl

# synth_run OUT_DIR: netlist, reports and eqcheck stages into OUT_DIR
define synth_run
	SYNTH_INCLUDE_DIRS="$(RTL_INCLUDES)" $(GATESYN) $(SYNTH_SCRIPT) $(PLATFORM_DIR) $(1) $(XBAR_BYTES) \
	    $(DONT_USE_LIST) constraints/func.sdc $(RTL_FILES) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_TOOL_TCL = tools/hooks/layout_settings.tcl

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    LAYOUT_TOOL_TCL=$(CURDIR)/$(LAYOUT_TOOL_TCL) \
    WORK_HOME=$(abspath $(ORFS_HOME)) \
    PROJECT_DIR=$(CURDIR) \
    SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
    NUM_CORES=$(THREADS)

# layout_def ODB DEF: a DEF copy of a layout database
define layout_def
	echo 'read_db $(1); write_def $(2)' > $(2).tcl
	$(LAYPNR) -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# layout_netlist ODB NETLIST: the netlist of a layout, physical cells left out
define layout_netlist
	echo 'read_db $(1); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2)' > $(2).tcl
	$(LAYPNR) -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# layout_abstract ODB LEF: the abstract of a layout database
define layout_abstract
	echo 'read_db $(1); write_abstract_lef -bloat_occupied_layers $(2)' > $(2).tcl
	$(LAYPNR) -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The check runs in its own folder with its inputs one level below,
# because it refuses links and inputs in the folder it runs in.
EQ_DIR = $(abspath $(BUILD))/eqcheck
comma := ,

define equivalence_run
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top payload_verifier -G XBAR_BYTES=$(XBAR_BYTES) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found \
	    $(abspath $(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, rest = text.split(";", 1); \
	    head = re.sub(r",\s*scan_out\s*\)", ")", re.sub(r"\bscan_out\s*,\s*", "", head)); \
	    rest = re.sub(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1); \
	    open(sys.argv[2], "w").write(head + ";" + rest)' $(1) $(EQ_DIR)/in/layout.v
	cp -r $(abspath $(SYNTH_DIR))/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/layout.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'payload_verifier'" \
	    "verilog_design2_top: 'payload_verifier'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'axil_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
endef

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

POPPY ?= poppy

# four_state_sim TOP FILELIST ARGS: RTL and a testbench
four_state_sim = $(POPPY) sim --top $(1) -f $(2) --threads $(THREADS) --build-threads $(THREADS) --seed 1 $(3)

# four_state_gate_sim TOP FILELIST ARGS: a netlist with the kit's cell models
four_state_gate_sim = $(POPPY) sim --top $(1) -f $(2) -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 $(3)
