BENCH_DIR     ?= build/bench/obj
BENCH_THREADS ?= 2
BENCH_RUNS    ?= workload hotspot window scans fence map core_reset reg_reset both_resets reset_sweep random quiet_lane fill
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 0.943
BENCH_PLUSARGS ?=
PYTHON        ?= python3

BENCH_SOURCES = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/frontend/*.sv) \
                $(wildcard rtl/top/*.sv) $(wildcard sim/*.sv) $(wildcard tb/*.sv)

.PHONY: bench bench-build model-test

bench-build: $(BENCH_DIR)/Vvdi_tb

# Random power-up state in the DUT and -O1, as sign-off builds the bench, so that run times compare.
# The fill run reads the merge queues through the probe (VDI_QUEUE_PROBE). Sign-off builds the
# bench without it, because its runs also use netlists and mutated designs that lack those names.
$(BENCH_DIR)/Vvdi_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --top-module vdi_tb --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" +define+VDI_QUEUE_PROBE \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --Mdir $(BENCH_DIR) -o Vvdi_tb $(BENCH_SOURCES)

# Every run is kept going after a failure so that all misses are listed. Verilator's own
# closing report (lines that start with "- ") follows $finish and is not part of the verdict.
bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_DIR)/Vvdi_tb +test=$$run +seed=$(BENCH_SEED) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD) $(BENCH_PLUSARGS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL\|%Error' $$log)"; status=1; \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	exit $$status

model-test:
	$(PYTHON) -B -m pytest -q -p no:cacheprovider tests/test_model.py
