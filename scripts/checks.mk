# ============================================================================
# checks.mk
# Scan shift simulation and reset unknown check
# ============================================================================

CHECKS_DIR     = $(BUILD)/checks
MACRO_MODELS   = $(wildcard rtl/sim/*.sv)
CLOCK_GATE_RTL = tb/models/ICGx2_ASAP7_75t_R.sv

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

# need_simulator NAME: stop unless the tool include defines NAME
need_simulator = $(if $(value $(1)),,$(error $(1) is not defined by the tool include))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT flavor, so the LVT and SLVT cells are run-time
# copies under their own names. Every flop and latch output gets 10 ps,
# because behind a zero-delay clock tree or clock gate a flop would
# otherwise take the new value of the flop before it at the same edge.
CELL_MODEL_DIR = $(CHECKS_DIR)/cells
KIT_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(CELL_MODEL_DIR)/cells.f: $(KIT_MODELS) scripts/checks.mk
	$(if $(KIT_MODELS),,$(error no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	rm -rf $(@D) && mkdir -p $(@D)
	for flavor in R L SL; do \
	    for model in $(KIT_MODELS); do \
	        sed -E -e "s/(_ASAP7_75t_)R\b/\1$$flavor/g" \
	            -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
	            $$model > $(@D)/$${flavor}_$$(basename $$model); \
	    done; \
	done
	grep -q 'buf #0.01 (QN' $(@D)/R_*SEQ*.v || { echo "no flop outputs delayed"; exit 1; }
	ls $(@D)/*.v > $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_DIR     ?= $(CHECKS_DIR)/scan

scan-sim: $(SCAN_NETLIST) $(CELL_MODEL_DIR)/cells.f
	$(call need_simulator,four_state_gate_sim)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_DIR)
	printf '%s\n' $(SCAN_DIR)/scan_chain_pkg.sv scripts/scan_shift_sim.sv $(MACRO_MODELS) \
	    $(SCAN_NETLIST) > $(SCAN_DIR)/scan.f
	cat $(CELL_MODEL_DIR)/cells.f >> $(SCAN_DIR)/scan.f
	$(call four_state_gate_sim,scan_shift_tb,$(SCAN_DIR)/scan.f,) > $(SCAN_DIR)/sim.log 2>&1 \
	    || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	@sed -n '/^chain  length/,/^SCAN /p' $(SCAN_DIR)/sim.log
	@grep -x 'SCAN \(PASS\|FAIL\)' $(SCAN_DIR)/sim.log | tail -1 | grep -qx 'SCAN PASS'

# Each bad netlist must fail for its own reason: a cut chain in the trace,
# a flop that does not shift in the simulation.
SCAN_BAD_DIR   = $(CHECKS_DIR)/scan_bad
SCAN_BAD_CASES = cut:broken hold:expected

scan-sim-bad: $(SCAN_NETLIST) $(CELL_MODEL_DIR)/cells.f
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	@failed=0; \
	for case in $(SCAN_BAD_CASES); do \
	    fault=$${case%%:*}; reason=$${case#*:}; \
	    python3 tests/faults/break_scan_chain.py $$fault $(SCAN_NETLIST) $(SCAN_BAD_DIR)/$$fault.v || exit 1; \
	    if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_BAD_DIR)/$$fault.v \
	            SCAN_DIR=$(SCAN_BAD_DIR)/$$fault > $(SCAN_BAD_DIR)/$$fault.log 2>&1; then \
	        echo "FAIL $$fault: scan-sim passed"; failed=1; \
	    elif grep -q "$$reason" $(SCAN_BAD_DIR)/$$fault.log; then \
	        echo "PASS $$fault: scan-sim failed, $$(grep -m1 "$$reason" $(SCAN_BAD_DIR)/$$fault.log)"; \
	    else \
	        echo "FAIL $$fault: scan-sim failed without '$$reason'"; tail -5 $(SCAN_BAD_DIR)/$$fault.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

# XCHECK_NETLIST selects a netlist in place of the RTL
XCHECK_NETLIST ?=
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_DIR     ?= $(CHECKS_DIR)/xcheck

ifeq ($(XCHECK_NETLIST),)
XCHECK_INPUTS = $(MACRO_MODELS) $(CLOCK_GATE_RTL) $(XCHECK_RTL)
XCHECK_SIM    = four_state_sim
else
XCHECK_INPUTS = $(MACRO_MODELS) $(XCHECK_NETLIST) $(CELL_MODEL_DIR)/cells.f
XCHECK_SIM    = four_state_gate_sim
endif

xcheck: $(XCHECK_INPUTS)
	$(call need_simulator,$(XCHECK_SIM))
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' scripts/xcheck.sv $(filter-out %.f,$(XCHECK_INPUTS)) > $(XCHECK_DIR)/xcheck.f
	$(if $(XCHECK_NETLIST),cat $(CELL_MODEL_DIR)/cells.f >> $(XCHECK_DIR)/xcheck.f)
	$(call $(XCHECK_SIM),xcheck_tb,$(XCHECK_DIR)/xcheck.f,) > $(XCHECK_DIR)/sim.log 2>&1 \
	    || { tail -30 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep -E ' unknown in [0-9]+ samples$$|^XCHECK (PASS|FAIL)$$' $(XCHECK_DIR)/sim.log
	@grep -x 'XCHECK \(PASS\|FAIL\)' $(XCHECK_DIR)/sim.log | tail -1 | grep -qx 'XCHECK PASS'

# The bad RTL is a copy in which one valid flop is left out of the reset
XCHECK_BAD_DIR = $(CHECKS_DIR)/xcheck_bad

xcheck-bad: $(RTL_FILES) tests/faults/unreset_head_valid.patch
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	patch -d $(XCHECK_BAD_DIR) -p1 --no-backup-if-mismatch < tests/faults/unreset_head_valid.patch
	@if $(MAKE) --no-print-directory xcheck XCHECK_NETLIST= XCHECK_DIR=$(XCHECK_BAD_DIR)/run \
	        XCHECK_RTL="$(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES))" > $(XCHECK_BAD_DIR)/run.log 2>&1; then \
	    echo "FAIL unreset_head_valid: xcheck passed"; exit 1; \
	elif grep -q '^evt_valid is unknown' $(XCHECK_BAD_DIR)/run/sim.log; then \
	    echo "PASS unreset_head_valid: xcheck failed, $$(grep -m1 '^evt_valid is unknown' $(XCHECK_BAD_DIR)/run/sim.log)"; \
	else \
	    echo "FAIL unreset_head_valid: xcheck failed without an unknown evt_valid"; tail -5 $(XCHECK_BAD_DIR)/run.log; exit 1; \
	fi
