# ============================================================================
# formal.mk
# Equivalence proof of the surviving CRC engine mutant
# ============================================================================

FORMAL_DIR ?= $(BUILD)/formal

.PHONY: prove-crc-mutant prove-crc-mutant-bad crc-lemmas crc-miter

# ----------------------------------------------------------------------------
# Unit under proof
# ----------------------------------------------------------------------------

# The mutant touches only the chunk datapath, so the two copies are compared
# at its ports and the rest of the block is shared.
CRC_MUTANT    ?= tests/cases/crc_stage0_valid_stuck.patch
CRC_NAME      ?= $(basename $(notdir $(CRC_MUTANT)))
CRC_DIR        = $(FORMAL_DIR)/$(CRC_NAME)
FORMAL_UNIT    = chunk_datapath
FORMAL_SOURCES = pv_pkg clock_gate payload_ingress beat_window byte_rotator stamp_checker \
                 crc32c_engine pattern_checker chunk_datapath
FORMAL_CUTS    = u_crc.remainder pattern_bad first_bad pattern_busy stamp_data
CRC_LEMMAS    ?= formal/crc_context_props.sv

# Engine budgets
LEMMA_DEPTH ?= 10
MITER_PDR_S ?= 420

MITER_ENV = MITER_TOP=$(FORMAL_UNIT) MITER_PARAMETERS=XBAR_BYTES=$(XBAR_BYTES) \
    MITER_CUTS="$(FORMAL_CUTS)" MITER_ZERO=scan_en MITER_BOXES=$(CURDIR)/formal/clock_gate_box.v \
    MITER_OBSERVER='$$driver$$u_crc_context_props.'

design_sources = $(foreach source,$(FORMAL_SOURCES),$(abspath $(1))/$(source).sv)

# ----------------------------------------------------------------------------
# Mutant sources
# ----------------------------------------------------------------------------

$(CRC_DIR)/rtl/.patched: $(CRC_MUTANT) $(addprefix rtl/,$(addsuffix .sv,$(FORMAL_SOURCES)))
	rm -rf $(CRC_DIR)/rtl && mkdir -p $(CRC_DIR)/rtl
	cp $(addprefix rtl/,$(addsuffix .sv,$(FORMAL_SOURCES))) $(CRC_DIR)/rtl/
	patch -d $(CRC_DIR)/rtl -p2 --no-backup-if-mismatch < $(CRC_MUTANT)
	touch $@

# ----------------------------------------------------------------------------
# Lemmas on the design alone
# ----------------------------------------------------------------------------

crc-lemmas: $(CRC_LEMMAS) formal/mutant_miter.py formal/lemmas.sby
	rm -rf $(CRC_DIR)/lemmas && mkdir -p $(CRC_DIR)/lemmas
	$(MITER_ENV) MITER_DESIGN_FILES="$(call design_sources,rtl) $(abspath $(CRC_LEMMAS))" \
	    MITER_OUT=$(abspath $(CRC_DIR))/lemmas/design \
	    yosys -q -l $(CRC_DIR)/lemmas/build.log -y formal/mutant_miter.py > /dev/null
	sed 's/@DEPTH@/$(LEMMA_DEPTH)/' formal/lemmas.sby > $(CRC_DIR)/lemmas/lemmas.sby
	cd $(CRC_DIR)/lemmas && timeout 600 sby -j 2 -f lemmas.sby prove cover > sby.log 2>&1; \
	    grep -E 'summary: (engine|successful|counter|  failed|  reached)|DONE' sby.log
	python3 formal/formal_verdict.py lemmas $(CRC_DIR)/lemmas/sby.log

# ----------------------------------------------------------------------------
# Design against mutant
# ----------------------------------------------------------------------------

# The lemmas hold in the design copy as assumptions, so this step proves
# the equivalence only together with crc-lemmas.
crc-miter: $(CRC_DIR)/rtl/.patched $(CRC_LEMMAS) formal/mutant_miter.py
	rm -rf $(CRC_DIR)/miter && mkdir -p $(CRC_DIR)/miter
	$(MITER_ENV) MITER_DESIGN_FILES="$(call design_sources,rtl) $(abspath $(CRC_LEMMAS))" \
	    MITER_MUTANT_FILES="$(call design_sources,$(CRC_DIR)/rtl)" \
	    MITER_OUT=$(abspath $(CRC_DIR))/miter/miter \
	    yosys -q -l $(CRC_DIR)/miter/build.log -y formal/mutant_miter.py > /dev/null
	cd $(CRC_DIR)/miter && timeout $$(( $(MITER_PDR_S) + 120 )) yosys-abc -c \
	    "read_aiger miter.aig; fold; strash; print_stats; scorr; print_stats; \
	     bmc3 -F 24 -T 60; pdr -T $(MITER_PDR_S); write_cex -n cex.txt" > abc.log 2>&1; \
	    grep -E 'i/o =|asserted|proved|UNDECIDED|Reached timeout|No output asserted' abc.log
	python3 formal/formal_verdict.py miter $(CRC_DIR)/miter/abc.log

# Both steps run, one after the other, and the target fails if either did.
prove-crc-mutant:
	@failed=""; \
	$(MAKE) --no-print-directory crc-lemmas || failed="$$failed crc-lemmas"; \
	$(MAKE) --no-print-directory crc-miter || failed="$$failed crc-miter"; \
	if [ -n "$$failed" ]; then echo "FAIL $(CRC_NAME): not proved, failed:$$failed"; exit 1; fi; \
	echo "PASS $(CRC_NAME): equivalent to the design at the ports of $(FORMAL_UNIT)"

# A mutant that is not equivalent must fail the miter with a difference.
CRC_BAD_MUTANT ?= tests/cases/crc_direct_any_context.patch

prove-crc-mutant-bad:
	@mkdir -p $(FORMAL_DIR)
	@if $(MAKE) --no-print-directory crc-miter CRC_MUTANT=$(CRC_BAD_MUTANT) \
	        > $(FORMAL_DIR)/bad.log 2>&1; then \
	    echo "FAIL $(CRC_BAD_MUTANT): the miter passed"; exit 1; \
	elif grep -q '^FAIL miter: difference' $(FORMAL_DIR)/bad.log; then \
	    echo "PASS $(CRC_BAD_MUTANT): $$(grep -m1 '^FAIL miter' $(FORMAL_DIR)/bad.log)"; \
	else \
	    echo "FAIL $(CRC_BAD_MUTANT): the miter failed without a difference"; tail -5 $(FORMAL_DIR)/bad.log; exit 1; \
	fi
