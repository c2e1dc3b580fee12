# ============================================================================
# model.mk    Conflict unit protocol models, built and run
# ============================================================================

MODEL_SOURCE := models
MODEL_BUILD  ?= build/model
MODEL_LIMIT  ?= 300

RUMUR        ?= rumur
RUMUR_FLAGS  ?= --quiet --threads 2 --set-capacity 1073741824 --colour off
MODEL_CC     ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# name, model, defines, expected failure as an extended regular expression
# (empty for a run that must pass)
MODEL_RUNS :=

define model_run
MODEL_RUNS += $(1)

$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE)/$(2).m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	cpp -x c -P -undef -nostdinc $(3) $$< > $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tr -s ' \t' ' '); \
	if [ $$$$status -eq 124 ]; then \
	  echo "FAIL $(1): time-out after $(MODEL_LIMIT) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "FAIL $(1): see $(MODEL_BUILD)/$(1).log"; grep -m1 -E 'Assertion failed|Invariant|deadlock|error' $(MODEL_BUILD)/$(1).log; exit 1; \
	  fi; \
	  echo "PASS $(1):$$$$summary" | tee $$@; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qE '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "FAIL $(1): seeded bug not found"; exit 1; \
	  fi; \
	  echo "PASS $(1): seeded bug found ($(4)),$$$$summary" | tee $$@; \
	fi
endef

# checks
$(eval $(call model_run,pipeline_depth1,conflict_pipeline,-DWINDOW_DEPTH=1 -DFILL_LIMIT=1,))
$(eval $(call model_run,pipeline_depth2,conflict_pipeline,-DWINDOW_DEPTH=2 -DFILL_LIMIT=0,))
$(eval $(call model_run,messages_depth1,conflict_messages,-DWINDOW_DEPTH=1 -DFILL_LIMIT=1 -DSTEP_CREDITS=2,))
$(eval $(call model_run,messages_depth2,conflict_messages,-DWINDOW_DEPTH=2 -DFILL_LIMIT=1 -DSTEP_CREDITS=2,))
$(eval $(call model_run,messages_fills,conflict_messages,-DWINDOW_DEPTH=2 -DFILL_LIMIT=2 -DSTEP_CREDITS=1,))

# seeded bugs, each of which must be found
$(eval $(call model_run,pipeline_relookup_bug,conflict_pipeline,-DWINDOW_DEPTH=1 -DFILL_LIMIT=0 -DRELOOKUP_BUG,source holds another line))
$(eval $(call model_run,pipeline_wire_stage_bug,conflict_pipeline,-DWINDOW_DEPTH=1 -DFILL_LIMIT=0 -DWIRE_STAGE_BUG,source holds another line))
$(eval $(call model_run,pipeline_no_hold_bug,conflict_pipeline,-DWINDOW_DEPTH=1 -DFILL_LIMIT=0 -DNO_HOLD_BUG,the skid register was full))
$(eval $(call model_run,messages_relookup_bug,conflict_messages,-DWINDOW_DEPTH=1 -DFILL_LIMIT=0 -DSTEP_CREDITS=2 -DRELOOKUP_BUG,lane received another line))
$(eval $(call model_run,messages_hit_bypass_bug,conflict_messages,-DWINDOW_DEPTH=1 -DFILL_LIMIT=0 -DSTEP_CREDITS=2 -DHIT_BYPASS_BUG,window read of a way never written|lane received another line))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-clean

# Runs go one after another, so the thread count stays at two.
.NOTPARALLEL: model

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))

model-clean:
	rm -rf $(MODEL_BUILD)
