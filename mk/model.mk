# PROTOCOL MODELS

MODEL_SOURCE  := formal/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-fence model-pipeline model-faults

model: model-fence model-pipeline model-faults

# generate and compile one verifier: $(1) name, $(2) source, $(3) deadlock
# detection (stuck unless given)
define model_build
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(if $(3),$(3),stuck) \
	  --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1) -lpthread
endef

# A timeout, a crash or a missing summary line fails the target.
define model_pass
	$(call model_build,$(1),$(2))
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; end=$$(date +%s); \
	summary=$$(grep ' states, ' $(MODEL_BUILD)/$(1).log); \
	echo "MODEL $(1): exit $$status, $$summary, wall $$((end - start)) s"; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log
endef

# Turn one design rule off and require the named failure: $(1) model,
# $(2) rule, $(3) text the verifier must print, $(4) deadlock detection.
define model_fault
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $(2):\) true;/\1 false;/' $(MODEL_SOURCE)/$(1).m \
	  > $(MODEL_BUILD)/$(1)_$(2).m
	grep -q '^  $(2): false;' $(MODEL_BUILD)/$(1)_$(2).m
	$(call model_build,$(1)_$(2),$(MODEL_BUILD)/$(1)_$(2).m,$(4))
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2)$(4).log 2>&1; \
	status=$$?; \
	summary=$$(grep ' states, ' $(MODEL_BUILD)/$(1)_$(2)$(4).log); \
	echo "FAULT $(1) $(2) $(4): exit $$status, $$summary"; \
	test $$status -eq 1 && grep -q '$(3)' $(MODEL_BUILD)/$(1)_$(2)$(4).log
endef

model-fence:
	$(call model_pass,fence_drain,$(MODEL_SOURCE)/fence_drain.m)

model-pipeline:
	$(call model_pass,bank_pipeline,$(MODEL_SOURCE)/bank_pipeline.m)

model-faults:
	$(call model_fault,fence_drain,MARKER_BYPASS,deadlock)
	$(call model_fault,fence_drain,MARKER_BYPASS,liveness property .* violated,off)
	$(call model_fault,fence_drain,FAR_MARKER_STALL,every marker pointer lies within half)
	$(call model_fault,fence_drain,OWN_WINDOW_STALL,within its lane.s window is dropped)
	$(call model_fault,fence_drain,START_RESETS_POINTER,drain of a position that is not closed)
	$(call model_fault,fence_drain,IDLE_NEEDS_NO_OPEN_EVENT,drained counts)
	$(call model_fault,fence_drain,RETIRE_AT_SLICE,drained counts differ from the accepted events)
	$(call model_fault,fence_drain,EPOCH_FENCE,drained counts differ from the accepted events)
	$(call model_fault,bank_pipeline,ISSUING_ENTRY_TAKES_NO_INPUT,drained word differs)
	$(call model_fault,bank_pipeline,FORWARD_WRITE,add stage took a stale word)
	$(call model_fault,bank_pipeline,FORWARD_WRITTEN,add stage took a stale word)
	$(call model_fault,bank_pipeline,READ_BYPASS,add stage took a stale word)
	$(call model_fault,bank_pipeline,SLOT_FENCE,drained word differs)
	$(call model_fault,bank_pipeline,REV_B_LIMIT,drain not finished within its bound)
