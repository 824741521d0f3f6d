FLAT_DIR ?= build/flat
FLAT_STA = sta -threads 3 -no_init -exit

# LIBRARIES
# The kit's lists for each corner are asked of the flow itself, with the slice's settings,
# because every level uses the same threshold voltages. The register files and SRAMs have only
# one view, which stands in both corners.
kit_libraries = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/vdi_slice/config.mk WORK_HOME=$(FLAT_DIR)/orfs print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: //')
macro_libraries = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The kit's clock gates pass a clock edge only under a "when" condition on ENA and SE, and
# OpenSTA then stops the clock at every gate whose enable is held by case analysis, which
# leaves every gated register of the shift mode untimed. The sequential views are therefore
# read from copies without that condition.
LIBERTY_DIR := build/flat/liberty
gate_fixed = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(LIBERTY_DIR)/$(notdir $(file)),$(file)))
FLAT_LIBS_SS ?= $(call gate_fixed,$(call kit_libraries,WC)) $(macro_libraries)
FLAT_LIBS_FF ?= $(call gate_fixed,$(call kit_libraries,BC)) $(macro_libraries)

.PHONY: flat-liberty
flat-liberty:
	mkdir -p $(LIBERTY_DIR)
	for file in $(call kit_libraries,WC) $(call kit_libraries,BC); do \
	  case $$file in *_SEQ_*) ;; *) continue ;; esac; \
	  copy=$(LIBERTY_DIR)/$$(basename $$file); \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$file > $$copy; \
	  if cmp -s $$file $$copy; then echo "no clock-gate condition found in $$file"; exit 1; fi; \
	done

# DESIGN
# The whole chip by default. For one partition alone, name it as FLAT_TOP with its own netlist
# and "." for its parasitics, for example
#   make flat-timing FLAT_TOP=vdi_slice FLAT_NETLISTS=DIR/6_final.v FLAT_PARASITICS=.=DIR/6_final.spef
FLAT_TOP ?= vdi_top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_FRONTEND ?= u_frontend
FLAT_NETLISTS ?= $(call final_results,vdi_top)/6_final.v $(call final_results,vdi_slice)/6_final.v \
  $(call final_results,vdi_frontend)/6_final.v
FLAT_PARASITICS ?= .=$(call final_results,vdi_top)/6_final.spef \
  $(foreach slice,$(FLAT_SLICES),$(slice)=$(call final_results,vdi_slice)/6_final.spef) \
  $(FLAT_FRONTEND)=$(call final_results,vdi_frontend)/6_final.spef
FLAT_SDC ?= constraints/$(FLAT_TOP)_MODE.sdc

# $(1) output folder, $(2) top module, $(3) mode, $(4) corner, $(5) netlists, $(6) parasitics, $(7) SDC
flat_session = FLAT_TOP=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(1) \
  FLAT_NETLISTS='$(5)' FLAT_PARASITICS='$(6)' FLAT_SDC=$(7) \
  FLAT_LIBS_SS='$(FLAT_LIBS_SS)' FLAT_LIBS_FF='$(FLAT_LIBS_FF)' $(FLAT_STA) scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad

# FLAT TIMING
# One session for each mode and corner, so that no corner's clock latency mixes with another's.
flat-timing: flat-liberty
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_DIR)/$$mode/$$corner; \
	    rm -rf $$out && mkdir -p $$out; \
	    echo "flat-timing: $(FLAT_TOP) $$mode $$corner, log in $$out/sta.log"; \
	    $(call flat_session,$$out,$(FLAT_TOP),$$mode,$$corner,$(FLAT_NETLISTS),$(FLAT_PARASITICS),$(subst MODE,$$mode,$(FLAT_SDC))) \
	      > $$out/sta.log 2>&1 || status=1; \
	    grep -E '^(FLAT|FAIL)' $$out/sta.log || { tail -5 $$out/sta.log; status=1; }; \
	    grep -q "^FLAT PASS $$mode $$corner" $$out/sta.log || status=1; \
	  done; \
	done; \
	cat $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)/*/summary.tsv) 2>/dev/null | awk 'NR == 1 || $$1 != "mode"' > $(FLAT_DIR)/summary.tsv; \
	if [ $$status -ne 0 ]; then echo "FLAT-TIMING FAIL $(FLAT_TOP)"; exit 1; fi; \
	echo "FLAT-TIMING PASS $(FLAT_TOP)"

# BAD INPUTS
# The partition alone in shift mode at the slow corner must pass as it stands. Each case then
# plants one fault, and the run must fail for that fault: an extraction that is missing, one
# without the clock nets, a shift clock of 400 ps, a shift SDC without its output delays and one
# with a slew limit of 20 ps on every pin.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
FLAT_BAD_SOURCE ?= $(call final_results,vdi_slice)
flat_bad_netlist = $(FLAT_BAD_SOURCE)/6_final.v
flat_bad_spef = $(FLAT_BAD_SOURCE)/6_final.spef
flat_bad_sdc = constraints/vdi_slice_shift.sdc

# $(1) case, $(2) parasitics, $(3) SDC, $(4) line that the run must print
define flat_bad_case
	@echo "flat-timing-bad: case $(1), log in $(FLAT_BAD_DIR)/$(1).log"
	@if $(call flat_session,$(FLAT_BAD_DIR)/$(1),vdi_slice,shift,SS,$(flat_bad_netlist),$(2),$(3)) \
	  > $(FLAT_BAD_DIR)/$(1).log 2>&1; then \
	  grep -E '^(FLAT|FAIL)' $(FLAT_BAD_DIR)/$(1).log; echo "flat timing passed the $(1) case"; exit 1; fi
	grep -E '$(4)' $(FLAT_BAD_DIR)/$(1).log || { \
	  grep -E '^(FLAT|FAIL)' $(FLAT_BAD_DIR)/$(1).log; echo "flat timing failed the $(1) case for another reason"; exit 1; }

endef

flat-timing-bad: flat-liberty
	rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)
	@echo "flat-timing-bad: unaltered source, log in $(FLAT_BAD_DIR)/source.log"
	@$(call flat_session,$(FLAT_BAD_DIR)/source,vdi_slice,shift,SS,$(flat_bad_netlist),.=$(flat_bad_spef),$(flat_bad_sdc)) \
	  > $(FLAT_BAD_DIR)/source.log 2>&1 || { \
	  grep -E '^(FLAT|FAIL)' $(FLAT_BAD_DIR)/source.log; echo "the unaltered partition fails flat timing already"; exit 1; }
	awk -f tests/checks/flat_bad/drop_clock_nets.awk $(flat_bad_spef) > $(FLAT_BAD_DIR)/no_clock_nets.spef
	sed -f tests/checks/flat_bad/tight_clock.sed $(flat_bad_sdc) > $(FLAT_BAD_DIR)/tight_clock.sdc
	sed -f tests/checks/flat_bad/no_output_delay.sed $(flat_bad_sdc) > $(FLAT_BAD_DIR)/no_output_delay.sdc
	sed -f tests/checks/flat_bad/tight_slew.sed $(flat_bad_sdc) > $(FLAT_BAD_DIR)/tight_slew.sdc
	for copy in tight_clock no_output_delay tight_slew; do \
	  if cmp -s $(flat_bad_sdc) $(FLAT_BAD_DIR)/$$copy.sdc; then echo "tests/checks/flat_bad/$$copy.sed changes nothing"; exit 1; fi; \
	done
	$(call flat_bad_case,missing_spef,.=$(FLAT_BAD_DIR)/absent.spef,$(flat_bad_sdc),^FAIL shift SS: missing or empty: .*absent.spef)
	$(call flat_bad_case,no_clock_nets,.=$(FLAT_BAD_DIR)/no_clock_nets.spef,$(flat_bad_sdc),^FAIL shift SS: [1-9][0-9]* drivers of loaded nets without full parasitics)
	$(call flat_bad_case,tight_clock,.=$(flat_bad_spef),$(FLAT_BAD_DIR)/tight_clock.sdc,^FAIL shift SS: setup wns -[0-9.]+ ps on [1-9][0-9]* endpoints)
	$(call flat_bad_case,no_output_delay,.=$(flat_bad_spef),$(FLAT_BAD_DIR)/no_output_delay.sdc,^FAIL shift SS: [1-9][0-9]* unconstrained endpoints)
	$(call flat_bad_case,tight_slew,.=$(flat_bad_spef),$(FLAT_BAD_DIR)/tight_slew.sdc,^FAIL shift SS: [1-9][0-9]* slew and [0-9]+ capacitance violations)
	@echo "FLAT-TIMING-BAD PASS: flat timing rejected every planted fault"

# CLOCK TREE
# The specification sets no skew target, and every path is timed on the propagated tree, so
# the measurement has no skew bar unless CLOCK_SKEW_LIMIT (ps) is given. It fails on a missing
# input or a report that it cannot read.
CLOCK_DIR ?= build/clock
LEVEL ?= vdi_slice
CLOCK_SKEW_LIMIT ?=
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= SS FF
CLOCK_OPENROAD = openroad -threads 3 -no_init -no_splash -exit
CLOCK_DB ?= $(call final_results,$(LEVEL))/6_final.odb
CLOCK_SPEF ?= $(call final_results,$(LEVEL))/6_final.spef
CLOCK_SDC ?= constraints/$(LEVEL)_MODE.sdc
CLOCK_CLOCKS ?= $(if $(filter vdi_top,$(LEVEL)),clk reg_clk,clk)

# The top reads its partitions through their views, and their internal latency from their own
# runs of this target.
CLOCK_PARTITIONS ?= $(if $(filter vdi_top,$(LEVEL)),$(foreach slice,$(FLAT_SLICES),$(slice)=$(CLOCK_DIR)/vdi_slice) \
  $(FLAT_FRONTEND)=$(CLOCK_DIR)/vdi_frontend)
clock_views = $(if $(filter vdi_top,$(LEVEL)),$(SLICE_VIEWS)/vdi_slice_$(1).lib $(FRONTEND_VIEWS)/vdi_frontend_$(1).lib)
CLOCK_LIBS_SS ?= $(FLAT_LIBS_SS) $(call clock_views,slow)
CLOCK_LIBS_FF ?= $(FLAT_LIBS_FF) $(call clock_views,fast)

# $(1) output folder, $(2) mode, $(3) corner, $(4) database, $(5) parasitics, $(6) skew limit
clock_session = CLOCK_LEVEL=$(LEVEL) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_OUT=$(1) \
  CLOCK_DB=$(4) CLOCK_SPEF=$(5) CLOCK_SDC=$(subst MODE,$(2),$(CLOCK_SDC)) CLOCK_CLOCKS='$(CLOCK_CLOCKS)' \
  CLOCK_SKEW_LIMIT=$(6) CLOCK_PARTITIONS='$(CLOCK_PARTITIONS)' \
  CLOCK_LIBS_SS='$(CLOCK_LIBS_SS)' CLOCK_LIBS_FF='$(CLOCK_LIBS_FF)' $(CLOCK_OPENROAD) scripts/clock_tree.tcl

.PHONY: clock-tree clock-tree-bad

clock-tree: flat-liberty
	@status=0; \
	rm -f $(CLOCK_DIR)/$(LEVEL)/clock_tree.txt; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    out=$(CLOCK_DIR)/$(LEVEL)/$$mode/$$corner; \
	    rm -rf $$out && mkdir -p $$out; \
	    echo "clock-tree: $(LEVEL) $$mode $$corner, log in $$out/openroad.log"; \
	    $(call clock_session,$$out,$$mode,$$corner,$(CLOCK_DB),$(CLOCK_SPEF),$(CLOCK_SKEW_LIMIT)) \
	      > $$out/openroad.log 2>&1 || status=1; \
	    grep -E '^(CLOCK|FAIL)' $$out/openroad.log || { tail -5 $$out/openroad.log; status=1; }; \
	    grep -q "^CLOCK PASS $(LEVEL) $$mode $$corner" $$out/openroad.log || status=1; \
	    cat $$out/clock_tree.txt >> $(CLOCK_DIR)/$(LEVEL)/clock_tree.txt 2>/dev/null && echo >> $(CLOCK_DIR)/$(LEVEL)/clock_tree.txt; \
	  done; \
	done; \
	cat $(CLOCK_DIR)/$(LEVEL)/clock_tree.txt; \
	if [ $$status -ne 0 ]; then echo "CLOCK-TREE FAIL $(LEVEL)"; exit 1; fi; \
	echo "CLOCK-TREE PASS $(LEVEL)"

# BAD INPUTS
# The slice in functional mode at the slow corner must pass at a limit above its own skew. Then
# the clock net named *leaf* with the most capacitance gets ten times its resistance and
# capacitance, as if its sinks had moved onto a long wire, and the run must fail on skew. A
# missing extraction must fail too.
CLOCK_BAD_DIR := $(CLOCK_DIR)/bad
CLOCK_BAD_SOURCE ?= $(call final_results,vdi_slice)
CLOCK_BAD_LIMIT ?= 150

clock-tree-bad: LEVEL = vdi_slice
clock-tree-bad: flat-liberty
	rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	@echo "clock-tree-bad: unaltered source, log in $(CLOCK_BAD_DIR)/source.log"
	@$(call clock_session,$(CLOCK_BAD_DIR)/source,func,SS,$(CLOCK_BAD_SOURCE)/6_final.odb,$(CLOCK_BAD_SOURCE)/6_final.spef,$(CLOCK_BAD_LIMIT)) \
	  > $(CLOCK_BAD_DIR)/source.log 2>&1 || { \
	  grep -E '^(CLOCK|FAIL)' $(CLOCK_BAD_DIR)/source.log; echo "the unaltered slice fails the clock check already"; exit 1; }
	awk -v factor=10 -f tests/checks/clock_bad/long_wire.awk $(CLOCK_BAD_SOURCE)/6_final.spef $(CLOCK_BAD_SOURCE)/6_final.spef \
	  > $(CLOCK_BAD_DIR)/long_wire.spef 2> $(CLOCK_BAD_DIR)/long_wire_plant.log || { cat $(CLOCK_BAD_DIR)/long_wire_plant.log; exit 1; }
	cat $(CLOCK_BAD_DIR)/long_wire_plant.log
	$(call clock_bad_case,long_wire,$(CLOCK_BAD_DIR)/long_wire.spef,^FAIL vdi_slice func SS: clk (setup|hold) skew -?[0-9.]+ ps over $(CLOCK_BAD_LIMIT) ps)
	@echo "clock-tree-bad: case spread, log in $(CLOCK_BAD_DIR)/spread.log"
	@if CLOCK_SPREAD_LIMIT=47 $(call clock_session,$(CLOCK_BAD_DIR)/spread,func,SS,$(CLOCK_BAD_SOURCE)/6_final.odb,$(CLOCK_BAD_DIR)/long_wire.spef,$(CLOCK_BAD_LIMIT)) \
	  > $(CLOCK_BAD_DIR)/spread.log 2>&1; then \
	  grep -E '^(CLOCK|FAIL)' $(CLOCK_BAD_DIR)/spread.log; echo "clock check passed the spread case"; exit 1; fi
	grep -E '^FAIL vdi_slice func SS: clk flop spread [0-9.]+ ps over 47' $(CLOCK_BAD_DIR)/spread.log || { \
	  grep -E '^(CLOCK|FAIL)' $(CLOCK_BAD_DIR)/spread.log; echo "clock check failed the spread case for another reason"; exit 1; }
	$(call clock_bad_case,missing_spef,$(CLOCK_BAD_DIR)/absent.spef,^FAIL vdi_slice func SS: missing or empty: .*absent.spef)
	@echo "CLOCK-TREE-BAD PASS: the clock check rejected every planted fault"

# $(1) case, $(2) parasitics, $(3) line that the run must print
define clock_bad_case
	@echo "clock-tree-bad: case $(1), log in $(CLOCK_BAD_DIR)/$(1).log"
	@if $(call clock_session,$(CLOCK_BAD_DIR)/$(1),func,SS,$(CLOCK_BAD_SOURCE)/6_final.odb,$(2),$(CLOCK_BAD_LIMIT)) \
	  > $(CLOCK_BAD_DIR)/$(1).log 2>&1; then \
	  grep -E '^(CLOCK|FAIL)' $(CLOCK_BAD_DIR)/$(1).log; echo "clock check passed the $(1) case"; exit 1; fi
	grep -E '$(3)' $(CLOCK_BAD_DIR)/$(1).log || { \
	  grep -E '^(CLOCK|FAIL)' $(CLOCK_BAD_DIR)/$(1).log; echo "clock check failed the $(1) case for another reason"; exit 1; }

endef
