CHECKS_DIR := build/checks
PYTHON ?= python3

# These checks read the databases that the flow has left and build none, so that a check never
# starts a flow stage. A database that is missing makes its check fail.
SCAN_STAGE ?= 3_place
SCAN_DB_vdi_slice ?= $(call results,vdi_slice)/$(SCAN_STAGE).odb
SCAN_DB_vdi_frontend ?= $(call results,vdi_frontend)/$(SCAN_STAGE).odb
SCAN_DB_vdi_top ?= $(call results,vdi_top)/$(SCAN_STAGE).odb
SLVT_LEVELS ?= $(foreach level,vdi_slice vdi_frontend vdi_top,$(level)=$(call results,$(level)))
LATENCY_LIMIT ?= 14    # cycles, the specification's limit

.PHONY: checks check-xprop check-latency check-slvt check-scan check-bad \
  check-scan-vdi_slice check-scan-vdi_frontend check-scan-vdi_top

checks: check-xprop check-latency check-slvt check-scan

# FOUR-STATE RUN AFTER RESET
check-xprop:
	scripts/check_xprop.sh rtl $(CHECKS_DIR)/xprop

# EVENT TO ACCUMULATOR WRITE
check-latency:
	scripts/check_latency.sh $(LATENCY_LIMIT) $(CHECKS_DIR)/latency

# THRESHOLD VOLTAGE MIX
check-slvt:
	$(PYTHON) scripts/check_slvt.py --out $(CHECKS_DIR)/slvt $(SLVT_LEVELS)

# SCAN SHIFT
# The top's run traces the partitions' chains and stands a shift register of that length in
# for each, because the partitions' own runs simulate their netlists.
check-scan: check-scan-vdi_slice check-scan-vdi_frontend check-scan-vdi_top

check-scan-vdi_slice check-scan-vdi_frontend: check-scan-%:
	$(PYTHON) scripts/check_scan.py --level $* --db $(SCAN_DB_$*) --out $(CHECKS_DIR)/scan/$*

check-scan-vdi_top:
	$(PYTHON) scripts/check_scan.py --level vdi_top --db $(SCAN_DB_vdi_top) \
	  --part vdi_frontend=$(SCAN_DB_vdi_frontend) --part vdi_slice=$(SCAN_DB_vdi_slice) \
	  --out $(CHECKS_DIR)/scan/vdi_top

# BAD INPUTS
# Each check runs on an input that it must reject, and must reject it for the planted fault:
# unknown control outputs, a latency over a limit of 11 cycles, an SLVT share of 40% and a
# scan chain with two scan inputs swapped. Flat timing and the clock tree plant theirs in the
# routed slice (mk/flat.mk).
BAD_DIR := $(CHECKS_DIR)/bad

# $(1) name, $(2) command, $(3) line that the failure must print
define expect_failure
	if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
	  cat $(BAD_DIR)/$(1).log; echo "$(1) check passed its bad input"; exit 1; \
	fi
	grep -E '$(3)' $(BAD_DIR)/$(1).log || { \
	  cat $(BAD_DIR)/$(1).log; echo "$(1) check failed its bad input for another reason"; exit 1; }
endef

check-bad:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/xprop
	cp -r rtl $(BAD_DIR)/xprop/rtl
	sed -i -f tests/checks/xprop_bad.sed $(BAD_DIR)/xprop/rtl/top/vdi_ingress.sv
	if cmp -s rtl/top/vdi_ingress.sv $(BAD_DIR)/xprop/rtl/top/vdi_ingress.sv; then \
	  echo "tests/checks/xprop_bad.sed no longer removes a reset"; exit 1; \
	fi
	$(call expect_failure,xprop,scripts/check_xprop.sh $(BAD_DIR)/xprop/rtl $(BAD_DIR)/xprop,^XPROP FAIL [1-9][0-9]* unknown)
	$(call expect_failure,latency,scripts/check_latency.sh 11 $(BAD_DIR)/latency,^LATENCY FAIL longest [0-9]+ cycles.*limit 11)
	$(call expect_failure,slvt,$(PYTHON) scripts/check_slvt.py --out $(BAD_DIR)/slvt bad=tests/checks/slvt_bad.v,^FAIL bad: [0-9.]+% over)
	$(PYTHON) scripts/check_scan.py --level vdi_slice --db $(SCAN_DB_vdi_slice) --out $(BAD_DIR)/scan --netlist-only
	$(PYTHON) tests/checks/scan_swap_si.py $(BAD_DIR)/scan/vdi_slice.v $(BAD_DIR)/scan/vdi_slice_swapped.v
	$(call expect_failure,scan,$(PYTHON) scripts/check_scan.py --level vdi_slice --netlist $(BAD_DIR)/scan/vdi_slice_swapped.v --out $(BAD_DIR)/scan/run,^FAIL chain 0: [1-9][0-9]* wrong)
	$(MAKE) --no-print-directory flat-timing-bad clock-tree-bad
	@echo "CHECK-BAD PASS: every check rejected its bad input"
