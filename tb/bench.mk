# ============================================================================
# bench.mk
# Testbench builds and runs
# ============================================================================

BUILD       ?= build
DESIGN_JSON ?= design.json
BENCH_DIR    = $(BUILD)/bench

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

bench_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]][sys.argv[3]]; \
    print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1) $(2))

BENCH_TOP     = $(call bench_key,bench,top)
BENCH_FILES   = $(call bench_key,bench,files)
BENCH_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH_PERIOD  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# Macro models and the clock gate cell, which the sign-off adds by itself
BENCH_MODELS  = $(wildcard rtl/sim/*.sv) tb/models/ICGx2_ASAP7_75t_R.sv
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)

$(BENCH_DIR)/bench.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BENCH_DIR)/plusargs.txt: $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

# ----------------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------------

BENCH_EXE = $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_EXE): $(BENCH_DIR)/bench.f $(BENCH_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -j 8 -o $(BENCH_TOP) \
	    -f $(BENCH_DIR)/bench.f > $(BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

# Each run must end with BENCH PASS, the simulator's own closing lines aside
.PHONY: bench bench-four-state FORCE
bench: $(BENCH_EXE) $(BENCH_DIR)/plusargs.txt
	@failed=0; \
	while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	    if grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then echo "PASS $$name"; \
	    else echo "FAIL $$name"; failed=1; fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

# four_state_sim TOP FILELIST ARGS comes from the tool include.
bench-four-state: $(BENCH_DIR)/bench.f $(BENCH_DIR)/plusargs.txt
	$(if $(value four_state_sim),,$(error four_state_sim is not defined by the tool include))
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; \
	while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    if $(call four_state_sim,$(BENCH_TOP),$(BENCH_DIR)/bench.f,$$args +period_ns=$(BENCH_PERIOD)) \
	            > $(BENCH_DIR)/four_state/$$name.log 2>&1 && \
	        grep '^BENCH \(PASS\|FAIL\)$$' $(BENCH_DIR)/four_state/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
	        echo "PASS $$name"; \
	    else echo "FAIL $$name"; failed=1; fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	exit $$failed
