# PROTOCOL MODELS

MODEL_SOURCE  := formal/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-fence model-pipeline model-faults model-queue model-queue-faults

model: model-fence model-pipeline model-faults model-queue model-queue-faults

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

# MERGE-QUEUE BOUND
# SBY proves the bound on each revision's slice RTL, one task a bank. The SBY file limits each
# task to 900 s, and the guard here stops a hung tool.
QUEUE_SBY   := formal/queue_bound/queue_bound.sby
QUEUE_BUILD := build/model/queue
QUEUE_JOBS  := 4
QUEUE_GUARD := 1000
QUEUE_BANKS := bank0 bank1 bank2 bank3

# Run tasks on one revision and leave the verdict to queue_verdict: $(1) revision, $(2) slice
# sources, $(3) tasks.
define queue_run
	rm -rf $(addprefix $(QUEUE_BUILD)/$(1)_,$(3))
	mkdir -p $(QUEUE_BUILD)
	-QUEUE_RTL=$(abspath $(2)) timeout $(QUEUE_GUARD) sby -f -j $(QUEUE_JOBS) \
	  --prefix $(QUEUE_BUILD)/$(1) $(QUEUE_SBY) $(3) > $(QUEUE_BUILD)/$(1).log 2>&1
endef

# A task counts only with SBY's own DONE line at rc=0 and the verdict named: $(1) revision,
# $(2) tasks, $(3) PASS or FAIL.
define queue_verdict
	@status=0; \
	for task in $(2); do \
	  log=$(QUEUE_BUILD)/$(1)_$$task/logfile.txt; \
	  done_line=$$(grep -o 'DONE (.*)' $$log 2>/dev/null); \
	  wall=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\)).*/\1/p' $$log 2>/dev/null); \
	  step=$$(grep -o 'failed assertion .* step [0-9]*' $$log 2>/dev/null | sed 's/.* at //'); \
	  echo "QUEUE $(1) $$task: $${done_line:-no summary}, wall $${wall:-none} s$${step:+, $$step}"; \
	  test "$$done_line" = "DONE ($(3), rc=0)" || status=1; \
	  if [ "$(3)" = FAIL ]; then echo "$$step" | grep -q '^vdi_queue_bound.sv:' || status=1; fi; \
	done; \
	exit $$status
endef

model-queue: revb-rtl
	$(call queue_run,reva,rtl/slice,$(QUEUE_BANKS))
	$(call queue_run,revb,$(REVB_RTL)/slice,$(QUEUE_BANKS))
	$(call queue_verdict,reva,$(QUEUE_BANKS),PASS)
	$(call queue_verdict,revb,$(QUEUE_BANKS),PASS)

# The limit one entry lower, on every bank at once, must fail on both revisions.
model-queue-faults: revb-rtl
	rm -rf $(QUEUE_BUILD)/reva_short $(QUEUE_BUILD)/revb_short
	mkdir -p $(QUEUE_BUILD)
	-QUEUE_RTL=$(abspath rtl/slice) timeout $(QUEUE_GUARD) sby -f --prefix $(QUEUE_BUILD)/reva \
	  $(QUEUE_SBY) short > $(QUEUE_BUILD)/reva_short.log 2>&1 & \
	QUEUE_RTL=$(abspath $(REVB_RTL)/slice) timeout $(QUEUE_GUARD) sby -f --prefix $(QUEUE_BUILD)/revb \
	  $(QUEUE_SBY) short > $(QUEUE_BUILD)/revb_short.log 2>&1 & \
	wait
	$(call queue_verdict,reva,short,FAIL)
	$(call queue_verdict,revb,short,FAIL)
