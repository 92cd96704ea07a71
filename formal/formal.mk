# ============================================================================
# formal.mk
# Equivalence proofs of the surviving mutants
# ============================================================================

FORMAL_DIR ?= $(BUILD)/formal

# ----------------------------------------------------------------------------
# Unit under proof
# ----------------------------------------------------------------------------

# Both mutants touch only the chunk datapath, so the two copies are compared
# at its ports and the rest of the block is shared.
FORMAL_UNIT    = chunk_datapath
FORMAL_SOURCES = pv_pkg clock_gate payload_ingress beat_window byte_rotator stamp_checker \
                 crc32c_engine pattern_checker chunk_datapath

# Engine budgets
LEMMA_DEPTH ?= 10
MITER_PDR_S ?= 420

# ----------------------------------------------------------------------------
# Mutants, lemmas and cuts of each proof
# ----------------------------------------------------------------------------

# CRC engine
CRC_MUTANT         ?= tests/cases/crc_stage0_valid_stuck.patch
CRC_BAD_MUTANT     ?= tests/cases/crc_direct_any_context.patch
CRC_LEMMAS         ?= formal/crc_context_props.sv
CRC_CUTS           ?= u_crc.remainder pattern_bad first_bad pattern_busy stamp_data
CRC_OBSERVERS      ?= u_crc_context_props

# Pattern checker
PATTERN_MUTANT     ?= tests/cases/pattern_end_ctx_stuck.patch
PATTERN_BAD_MUTANT ?= tests/cases/pattern_end_valid_stuck.patch
PATTERN_LEMMAS     ?= formal/crc_context_props.sv formal/pattern_context_props.sv
PATTERN_CUTS       ?= u_crc.remainder main_data tail_data
PATTERN_OBSERVERS  ?= u_crc_context_props u_pattern_context_props

design_sources = $(foreach source,$(FORMAL_SOURCES),$(abspath $(1))/$(source).sv)

miter_env = MITER_TOP=$(FORMAL_UNIT) MITER_PARAMETERS=XBAR_BYTES=$(XBAR_BYTES) \
    MITER_CUTS="$($(1)_CUTS)" MITER_ZERO=scan_en MITER_BOXES=$(CURDIR)/formal/clock_gate_box.v \
    MITER_OBSERVERS="$($(1)_OBSERVERS)"

# ----------------------------------------------------------------------------
# Rules of one proof
# ----------------------------------------------------------------------------

# Called with the target stem and the variable prefix, as crc,CRC.
define formal_proof

$(2)_NAME ?= $$(basename $$(notdir $$($(2)_MUTANT)))
$(2)_DIR   = $$(FORMAL_DIR)/$$($(2)_NAME)

.PHONY: prove-$(1)-mutant prove-$(1)-mutant-bad $(1)-lemmas $(1)-miter

# Mutant sources
$$($(2)_DIR)/rtl/.patched: $$($(2)_MUTANT) $$(addprefix rtl/,$$(addsuffix .sv,$$(FORMAL_SOURCES)))
	rm -rf $$($(2)_DIR)/rtl && mkdir -p $$($(2)_DIR)/rtl
	cp $$(addprefix rtl/,$$(addsuffix .sv,$$(FORMAL_SOURCES))) $$($(2)_DIR)/rtl/
	patch -d $$($(2)_DIR)/rtl -p2 --no-backup-if-mismatch < $$($(2)_MUTANT)
	touch $$@

# Lemmas on the design alone
$(1)-lemmas: $$($(2)_LEMMAS) formal/mutant_miter.py formal/lemmas.sby
	rm -rf $$($(2)_DIR)/lemmas && mkdir -p $$($(2)_DIR)/lemmas
	$$(call miter_env,$(2)) MITER_DESIGN_FILES="$$(call design_sources,rtl) $$(abspath $$($(2)_LEMMAS))" \
	    MITER_OUT=$$(abspath $$($(2)_DIR))/lemmas/design \
	    yosys -q -l $$($(2)_DIR)/lemmas/build.log -y formal/mutant_miter.py > /dev/null
	sed 's/@DEPTH@/$$(LEMMA_DEPTH)/' formal/lemmas.sby > $$($(2)_DIR)/lemmas/lemmas.sby
	cd $$($(2)_DIR)/lemmas && timeout 600 sby -j 2 -f lemmas.sby prove cover > sby.log 2>&1; \
	    grep -E 'summary: (engine|successful|counter|  failed|  reached)|DONE' sby.log
	python3 formal/formal_verdict.py lemmas $$($(2)_DIR)/lemmas/sby.log

# Design against mutant. The lemmas hold in the design copy as assumptions,
# so this step proves the equivalence only together with the lemma step.
$(1)-miter: $$($(2)_DIR)/rtl/.patched $$($(2)_LEMMAS) formal/mutant_miter.py
	rm -rf $$($(2)_DIR)/miter && mkdir -p $$($(2)_DIR)/miter
	$$(call miter_env,$(2)) MITER_DESIGN_FILES="$$(call design_sources,rtl) $$(abspath $$($(2)_LEMMAS))" \
	    MITER_MUTANT_FILES="$$(call design_sources,$$($(2)_DIR)/rtl)" \
	    MITER_OUT=$$(abspath $$($(2)_DIR))/miter/miter \
	    yosys -q -l $$($(2)_DIR)/miter/build.log -y formal/mutant_miter.py > /dev/null
	cd $$($(2)_DIR)/miter && timeout $$$$(( $$(MITER_PDR_S) + 120 )) yosys-abc -c \
	    "read_aiger miter.aig; fold; strash; print_stats; scorr; print_stats; \
	     bmc3 -F 24 -T 60; pdr -T $$(MITER_PDR_S); write_cex -n cex.txt" > abc.log 2>&1; \
	    grep -E 'i/o =|asserted|proved|UNDECIDED|Reached timeout|No output asserted' abc.log
	python3 formal/formal_verdict.py miter $$($(2)_DIR)/miter/abc.log

# Both steps run, one after the other, and the target fails if either did.
prove-$(1)-mutant:
	@failed=""; \
	$$(MAKE) --no-print-directory $(1)-lemmas || failed="$$$$failed $(1)-lemmas"; \
	$$(MAKE) --no-print-directory $(1)-miter || failed="$$$$failed $(1)-miter"; \
	if [ -n "$$$$failed" ]; then echo "FAIL $$($(2)_NAME): not proved, failed:$$$$failed"; exit 1; fi; \
	echo "PASS $$($(2)_NAME): equivalent to the design at the ports of $$(FORMAL_UNIT)"

# A mutant that is not equivalent must fail the miter with a difference.
prove-$(1)-mutant-bad:
	@mkdir -p $$(FORMAL_DIR)
	@if $$(MAKE) --no-print-directory $(1)-miter $(2)_MUTANT=$$($(2)_BAD_MUTANT) \
	        > $$(FORMAL_DIR)/$(1)-bad.log 2>&1; then \
	    echo "FAIL $$($(2)_BAD_MUTANT): the miter passed"; exit 1; \
	elif grep -q '^FAIL miter: difference' $$(FORMAL_DIR)/$(1)-bad.log; then \
	    echo "PASS $$($(2)_BAD_MUTANT): $$$$(grep -m1 '^FAIL miter' $$(FORMAL_DIR)/$(1)-bad.log)"; \
	else \
	    echo "FAIL $$($(2)_BAD_MUTANT): the miter failed without a difference"; tail -5 $$(FORMAL_DIR)/$(1)-bad.log; exit 1; \
	fi

endef

$(eval $(call formal_proof,crc,CRC))
$(eval $(call formal_proof,pattern,PATTERN))
