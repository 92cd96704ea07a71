# ============================================================================
# hold_cause.mk
# Causes of the hold buffers in the 1.1 layout
# ============================================================================

HOLD_CAUSE_DEF      ?= $(ECO1_DEF)
HOLD_CAUSE_SPEF_DIR ?= $(ECO1_VIEWS_SPEF)
HOLD_CAUSE_REPORT    = $(BUILD)/layout/hold_cause.rpt

.PHONY: hold-cause
hold-cause: $(HOLD_CAUSE_DEF) $(HOLD_CAUSE_SPEF_DIR)/FF.spef $(HOLD_CAUSE_SPEF_DIR)/SS.spef $(APPROVED_LIST)
	@mkdir -p $(dir $(HOLD_CAUSE_REPORT))
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_CAUSE_DEF=$(HOLD_CAUSE_DEF) HOLD_CAUSE_SPEF_DIR=$(HOLD_CAUSE_SPEF_DIR) \
	    LAYOUT_SDC=constraints/flow.sdc APPROVED_LIST=$(APPROVED_LIST) HOLD_CAUSE_REPORT=$(HOLD_CAUSE_REPORT) \
	    openroad -no_splash -threads $(THREADS) -exit scripts/hold_cause.tcl > $(BUILD)/layout/hold_cause.log 2>&1 \
	    || { tail -20 $(BUILD)/layout/hold_cause.log; exit 1; }
	@echo "report: $(HOLD_CAUSE_REPORT)"
