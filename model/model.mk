# ===========================================================================
# model.mk : Murphi runs of the connection-state protocol
# ===========================================================================

BUILD         ?= build
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 8
MODEL_CC      := cc -O2 -mcx16

# ---------------------------------------------------------------------------
# Constant changes
# ---------------------------------------------------------------------------

STREAM_WRITTEN   := -e 's/^\(  SPECIFIED *:\) true;/\1 false;/'
STATE_WRITTEN    := -e 's/^\(  INIT_IN_S2 *:\) true;/\1 false;/'
COUNTER_HALF     := -e 's/^\(  CHECK_STATE *:\) true;/\1 false;/' \
                    -e 's/^\(  CHECK_COUNTERS *:\) false;/\1 true;/'
STRESS           := -e 's/^\(  STRESS *:\) false;/\1 true;/' \
                    -e 's/^\(  QUEUE_DEPTH *:\) 6;/\1 16;/' \
                    -e 's/^\(  THROTTLE_ON *:\) 3;/\1 14;/' \
                    -e 's/^\(  UPDATE_DELAY *:\) 2;/\1 9;/'
STRESS_WRITTEN   := -e 's/^\(  STRESS *:\) false;/\1 true;/' \
                    -e 's/^\(  PER_BANK *:\) true;/\1 false;/' \
                    -e 's/^\(  QUEUE_DEPTH *:\) 6;/\1 8;/' \
                    -e 's/^\(  THROTTLE_ON *:\) 3;/\1 6;/' \
                    -e 's/^\(  THROTTLE_LAG *:\) 3;/\1 1;/' \
                    -e 's/^\(  UPDATE_DELAY *:\) 2;/\1 8;/'

# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------
# $(1) run, $(2) model, $(3) constant changes, $(4) the error that the run
# must report, or empty when it must report none

define model_run
$(MODEL_BUILD)/$(1).log: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	$(if $(strip $(3)),! cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(if $(4),! $(MODEL_BUILD)/$(1) > $$@.run 2>&1,$(MODEL_BUILD)/$(1) > $$@.run 2>&1)
	$(if $(4),grep -Eq '$(4)' $$@.run,grep -q 'No error found' $$@.run)
	@mv $$@.run $$@
	@echo "$(1): $$$$(grep -E 'states, .* rules fired' $$@ | tr -s ' \t' ' ')"

MODEL_LOGS += $(MODEL_BUILD)/$(1).log
endef

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

$(eval $(call model_run,stream_order,stream_order,,))
$(eval $(call model_run,stream_order_written,stream_order,$(STREAM_WRITTEN),E moved backwards|E covers a byte never received|tracked byte given up))
$(eval $(call model_run,pipeline_state,state_pipeline,,))
$(eval $(call model_run,pipeline_state_written,state_pipeline,$(STATE_WRITTEN),stale state|missed a written state|overwrote a newer state))
$(eval $(call model_run,pipeline_counters,state_pipeline,$(COUNTER_HALF),))
$(eval $(call model_run,pipeline_counters_stress,state_pipeline,$(COUNTER_HALF) $(STRESS),))
$(eval $(call model_run,pipeline_counters_written,state_pipeline,$(COUNTER_HALF) $(STRESS_WRITTEN),counter update queue overflow))

.PHONY: model
model: $(MODEL_LOGS)
