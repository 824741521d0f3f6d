# REV B
# Rev A stays as committed. Rev B is the patches in eco/revb applied to a copy of rtl/.
REVB_DIR      ?= build/revb
REVB_RTL      := $(REVB_DIR)/rtl
REVB_PATCHES  := $(sort $(wildcard eco/revb/*.patch))
REVB_LEVELS   := vdi_slice vdi_frontend vdi_top
REVB_LINT_DIR := $(REVB_DIR)/lint
REVB_MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram_256x64.lib)

.PHONY: revb-rtl revb-bench

# PATCHED COPY
# The copy is made afresh each time. Patches apply with no fuzz, so that a change
# to Rev A under a patch stops the build instead of landing in the wrong place.
revb-rtl:
	@test -n "$(REVB_PATCHES)" || { echo "revb-rtl: no patch in eco/revb"; exit 1; }
	rm -rf $(REVB_RTL) $(REVB_LINT_DIR)
	mkdir -p $(REVB_DIR) $(REVB_LINT_DIR)
	cp -rp rtl $(REVB_RTL)
	for patch in $(REVB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB_DIR) < $$patch || exit 1; \
	done
	@if find $(REVB_RTL) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "revb-rtl: patch left rejects"; exit 1; \
	fi

# Verilator lints with every warning class except unused signals, which Rev A has
# on its scan inputs and on bits of wide differences, and PROCASSINIT, which flags the merge
# queue's simulation-only reset flag: it starts at zero by its declaration, because gate-level
# runs start every flop at one, and it is set in a process (RTL freeze record, "Queue assertion
# count"). The flag stands inside `ifndef SYNTHESIS and is no part of any netlist. Slang elaborates each level
# as synthesis does, with the macros read from their Liberty views as black boxes.
	@status=0; \
	sources="$$(ls $(REVB_RTL)/*/*.sv | tr '\n' ' ')"; \
	for level in $(REVB_LEVELS); do \
	  log=$(REVB_LINT_DIR)/$$level.verilator.log; \
	  if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT --top-module $$level $$sources sim/*.sv > $$log 2>&1; then \
	    echo "LINT PASS $$level"; \
	  else \
	    echo "LINT FAIL $$level: $$(grep -m 1 '^%' $$log)"; status=1; \
	  fi; \
	  log=$(REVB_LINT_DIR)/$$level.slang.log; \
	  if yosys -q -l $$log -p "$(foreach lib,$(REVB_MACRO_LIBS),read_liberty -lib $(lib);) \
	       read_slang --top $$level $$sources sim/ICGx1_ASAP7_75t_R.sv; hierarchy -check -top $$level" > /dev/null 2>&1; then \
	    echo "SLANG PASS $$level"; \
	  else \
	    echo "SLANG FAIL $$level: $$(grep -m 1 -i 'error' $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# BENCH
# The top-level bench runs on the patched copy with the bench's own build and
# verdict, in a build folder of its own. With +revb it expects the late-event
# bit and sets its fill bursts for the drain read that yields to increments.
REVB_BENCH_DIR ?= $(REVB_DIR)/bench

revb-bench: revb-rtl
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVB_BENCH_DIR) BENCH_PLUSARGS=+revb \
	  BENCH_SOURCES="$$(ls $(REVB_RTL)/*/*.sv sim/*.sv tb/*.sv | tr '\n' ' ')"

# REV B LAYOUT
# The ECO is the flow variant revb of each level that Rev B changes, made from that level's
# finished Rev A database (its closing-repair result). REVB_WORK names the build folder that
# holds Rev B's flow folders, so that a trial can run beside the flow's own, and REVB_REVA the
# one that holds Rev A's.
REVB_CHANGED   := vdi_slice vdi_top
REVB_WORK      ?= build
REVB_REVA      ?= build
revb_work      = $(REVB_WORK)/$(1)
revb_results   = $(REVB_WORK)/$(1)/results/asap7/$(1)/revb
reva_results   = $(REVB_REVA)/$(1)/results/asap7/$(1)/eco
reva_netlist   = $(REVB_REVA)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
revb_orfs      = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(call revb_work,$(1)) FLOW_VARIANT=revb \
  NUM_CORES=$(call cores,$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS) $(REVB_ARGS_$(1))

# The top merges Rev B's slice layout and reads its views.
REVB_SLICE_VIEWS ?= $(call revb_work,vdi_slice)/abstract_revb
REVB_ARGS_vdi_top = SLICE_RESULTS=$(call revb_results,vdi_slice) SLICE_VIEWS=$(REVB_SLICE_VIEWS)

# Sources of the Rev B synthesis, in the order of each level's config.mk, on one line each.
revb_sources_vdi_slice = $$(ls $(REVB_RTL)/common/*.sv $(REVB_RTL)/slice/*.sv | tr '\n' ' ')
revb_sources_vdi_top = $(REVB_RTL)/common/vdi_clock_gate.sv $(REVB_RTL)/common/vdi_sync.sv \
  $(REVB_RTL)/common/vdi_reset_sync.sv build/vdi_top/stubs/vdi_slice.sv build/vdi_top/stubs/vdi_frontend.sv \
  $$(ls $(REVB_RTL)/top/*.sv | tr '\n' ' ')

.PHONY: $(foreach level,$(REVB_CHANGED),revb-synth-$(level) revb-eco-$(level)) revb-abstract-vdi_slice

# SYNTHESIS
# The patched RTL of the whole level, synthesized as Rev A was. Its netlist is the reference
# that sign-off proves the patched layout against, and it names no spare cell.
revb-synth-vdi_top: build/vdi_top/stubs/vdi_slice.sv build/vdi_top/stubs/vdi_frontend.sv

$(foreach level,$(REVB_CHANGED),revb-synth-$(level)): revb-synth-%: revb-rtl
	files="$(revb_sources_$*)"; \
	$(call revb_orfs,$*) VERILOG_FILES="$$files" do-yosys-canonicalize do-yosys

# ECO
# The patch (flow/revb/LEVEL.tcl) connects spare cells and Rev A's own cells of the changed
# modules. The touched nets are routed again, which may move wires of their neighbours, and
# the variant is then finished with the flow's report and GDS steps. REVB_SETS is how many
# spare sets, nearest first, the patch may draw on.
REVB_SETS ?= 2
# The slice's increment paths come within a picosecond of the clock after the patch, so its
# ECO also swaps gate inputs on paths within 50 ps (placement estimate).
REVB_SWAP_MARGIN_vdi_slice ?= 50
revb-eco-vdi_top: revb-abstract-vdi_slice

$(foreach level,$(REVB_CHANGED),revb-eco-$(level)): revb-eco-%: revb-synth-%
	$(MAKE) --no-print-directory revb-patch-$*

# The ECO stage alone, on the Rev B synthesis and views already made, so that a change of one
# level's patch does not make the levels below it again.
.PHONY: $(foreach level,$(REVB_CHANGED),revb-patch-$(level))
$(foreach level,$(REVB_CHANGED),revb-patch-$(level)): revb-patch-%:
	test -s $(call reva_results,$*)/6_final.odb || { echo "revb-eco: no Rev A database for $*"; exit 1; }
	test -s $(call revb_results,$*)/1_2_yosys.v || { echo "revb-eco: no Rev B synthesis for $*"; exit 1; }
	mkdir -p $(call revb_results,$*)
	rm -f $(call revb_results,$*)/6_*
	cp $(call reva_results,$*)/6_final.odb $(call revb_results,$*)/6_0_reva.odb
	cp $(call reva_results,$*)/6_1_fill.sdc $(call revb_results,$*)/6_0_reva.sdc
	$(call revb_orfs,$*) run RUN_SCRIPT=flow/revb/eco.tcl RUN_LOG_NAME_STEM=revb \
	  REVB_PATCH=flow/revb/$*.tcl REVB_SETS=$(REVB_SETS) REVB_REVA_NETLIST=$(call reva_netlist,$*) \
	  REVB_SWAP_MARGIN=$(REVB_SWAP_MARGIN_$*)
	$(call revb_orfs,$*) do-6_report do-gds

# SLICE VIEWS
# Rev B's slice views for the top, one session a corner as for Rev A.
revb-abstract-vdi_slice: revb-eco-vdi_slice
	mkdir -p $(REVB_SLICE_VIEWS)
	$(foreach corner,slow fast typ,$(call revb_orfs,vdi_slice) run RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(REVB_SLICE_VIEWS) &&) true

# LAYOUT XOR
# Rev B's GDS against Rev A's on every layer under M1, for one level (LEVEL=vdi_slice). The
# layer names come from the kit's layer properties and map.
LEVEL ?= vdi_slice
REVB_XOR_DIR       ?= $(REVB_DIR)/xor
REVB_XOR_REFERENCE ?= $(call reva_results,$(LEVEL))/6_final.gds
REVB_XOR_REVISED   ?= $(call revb_results,$(LEVEL))/6_final.gds
KLAYOUT_KIT        := $(FLOW_HOME)/platforms/asap7/KLayout
PYTHON_EXE         ?= python3
xor_layers = $(PYTHON_EXE) scripts/xor_layers.py --layers $(KLAYOUT_KIT)/asap7.lyp --map $(KLAYOUT_KIT)/asap7.lyt

.PHONY: revb-xor revb-xor-bad

revb-xor:
	mkdir -p $(REVB_XOR_DIR)
	$(xor_layers) --report $(REVB_XOR_DIR)/$(LEVEL).txt $(REVB_XOR_REFERENCE) $(REVB_XOR_REVISED) > /dev/null || { \
	  grep -E '^XOR (FAIL|DIFF)' $(REVB_XOR_DIR)/$(LEVEL).txt; exit 1; }
	tail -n 1 $(REVB_XOR_DIR)/$(LEVEL).txt

# BAD INPUT
# One spare cell of Rev A's slice moved by two sites. The XOR must fail, and every difference
# that it shows must lie within a micron of the moved cell.
REVB_XOR_BAD_SOURCE ?= $(call reva_results,vdi_slice)
REVB_XOR_BAD_CELL   ?= spare_0_nand2_1

revb-xor-bad:
	mkdir -p $(REVB_XOR_DIR)
	$(PYTHON_EXE) tests/cases/xor_bad/move_spare.py --def $(REVB_XOR_BAD_SOURCE)/6_final.def \
	  --instance $(REVB_XOR_BAD_CELL) $(REVB_XOR_BAD_SOURCE)/6_final.gds $(REVB_XOR_DIR)/moved.gds \
	  > $(REVB_XOR_DIR)/moved.log
	if $(xor_layers) --report $(REVB_XOR_DIR)/bad.txt $(REVB_XOR_BAD_SOURCE)/6_final.gds \
	  $(REVB_XOR_DIR)/moved.gds > /dev/null; then \
	  echo "revb-xor-bad: the XOR passed a moved spare cell"; exit 1; fi
	awk -v log_file=$(REVB_XOR_DIR)/moved.log 'BEGIN { getline line < log_file; \
	    match(line, /at \([-0-9.]+, [-0-9.]+\)/); split(substr(line, RSTART + 4, RLENGTH - 5), corner, ", ") } \
	  /^XOR DIFF/ { match($$0, /at \([-0-9.]+, [-0-9.]+\)/); split(substr($$0, RSTART + 4, RLENGTH - 5), point, ", "); \
	    shown++; if (point[1] < corner[1] - 1 || point[1] > corner[1] + 1 || point[2] < corner[2] - 1 || point[2] > corner[2] + 1) far++ } \
	  /^XOR FAIL/ { failed++ } \
	  END { if (!failed || !shown || far) { print "revb-xor-bad: " failed + 0 " failures, " shown + 0 " differences, " far + 0 " away from the moved cell"; exit 1 } }' \
	  $(REVB_XOR_DIR)/bad.txt
	grep '^XOR FAIL' $(REVB_XOR_DIR)/bad.txt
	@echo "REVB-XOR-BAD PASS: the XOR rejected the moved spare cell"

# REV B BENCH OF ITS OWN
# tb/vdi_tb_revb.sv tests the aging rule and the late-event bit. Both runs must pass on Rev
# B's RTL, and both must fail on Rev A's, where the drain never waits and the bit reads 0.
REVB_TB_RUNS := aging late_event
revb_tb_build = verilator --binary --timing -j $(BENCH_THREADS) --top-module vdi_tb_revb --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --Mdir $(2) -o Vvdi_tb_revb $$(ls $(1)/*/*.sv) sim/*.sv tb/vdi_tb_revb.sv > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
revb_tb_run = $(2)/Vvdi_tb_revb +test=$(1) +verilator+rand+reset+2 +verilator+seed+1 +period_ns=$(BENCH_PERIOD) \
  > $(2)/$(1).log 2>&1; last=$$(grep -v '^- ' $(2)/$(1).log | tail -n 1)

.PHONY: revb-tb revb-tb-reva

revb-tb: revb-rtl
	$(call revb_tb_build,$(REVB_RTL),$(REVB_DIR)/tb_revb)
	@status=0; \
	for run in $(REVB_TB_RUNS); do \
	  $(call revb_tb_run,$$run,$(REVB_DIR)/tb_revb); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(REVB_DIR)/tb_revb/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL\|%Error' $(REVB_DIR)/tb_revb/$$run.log)"; status=1; fi; \
	  grep "^FIGURE" $(REVB_DIR)/tb_revb/$$run.log || true; \
	done; \
	exit $$status

revb-tb-reva:
	mkdir -p $(REVB_DIR)
	$(call revb_tb_build,rtl,$(REVB_DIR)/tb_reva)
	@status=0; \
	for run in $(REVB_TB_RUNS); do \
	  $(call revb_tb_run,$$run,$(REVB_DIR)/tb_reva); \
	  if grep -q "BENCH FAIL" $(REVB_DIR)/tb_reva/$$run.log; then \
	    echo "FAILS ON REV A $$run: $$(grep -m 1 'BENCH FAIL' $(REVB_DIR)/tb_reva/$$run.log)"; \
	  else echo "revb-tb-reva: $$run passed on Rev A"; status=1; fi; \
	done; \
	exit $$status
