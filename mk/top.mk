FLOW_BLOCKS += vdi_top
ALL_GOALS += place-vdi_top

SLICE_VIEWS ?= build/vdi_slice/abstract
FRONTEND_VIEWS ?= build/vdi_frontend/abstract
TOP_OUTLINE := build/vdi_top/outline
top_views = $(SLICE_VIEWS)/vdi_slice.lef $(FRONTEND_VIEWS)/vdi_frontend.lef \
  $(foreach corner,slow fast typ,$(SLICE_VIEWS)/vdi_slice_$(corner).lib $(FRONTEND_VIEWS)/vdi_frontend_$(corner).lib)

# STAGE INPUTS
# The top's floorplan also depends on the partitions' views and the outline made from them.
extra_inputs_vdi_top = $(top_views) $(TOP_OUTLINE)/outline.mk $(TOP_OUTLINE)/outline.tcl
inputs_floorplan = $(call flow_files,$(1)) constraints/$(1)_func.sdc $(extra_inputs_$(1))

# PARTITION PORTS
# Port-only copies of the partitions' top modules for the top's synthesis, parameters left out.
top_stubs = build/vdi_top/stubs/vdi_slice.sv build/vdi_top/stubs/vdi_frontend.sv

build/vdi_top/stubs/%.sv: rtl/slice/%.sv
	mkdir -p $(@D)
	awk -f flow/vdi_top/stub.awk $< > $@

build/vdi_top/stubs/%.sv: rtl/frontend/%.sv
	mkdir -p $(@D)
	awk -f flow/vdi_top/stub.awk $< > $@

$(call stamp,vdi_top,synth): $(top_stubs)

# OUTLINE
$(TOP_OUTLINE)/outline.mk $(TOP_OUTLINE)/outline.tcl &: flow/vdi_top/outline.tcl $(SLICE_VIEWS)/vdi_slice.lef $(FRONTEND_VIEWS)/vdi_frontend.lef
	tclsh flow/vdi_top/outline.tcl $(SLICE_VIEWS)/vdi_slice.lef $(FRONTEND_VIEWS)/vdi_frontend.lef $(TOP_OUTLINE)

ifeq ($(SLICE_VIEWS),build/vdi_slice/abstract)
$(SLICE_VIEWS)/vdi_slice.lef: abstract-vdi_slice
endif
ifeq ($(FRONTEND_VIEWS),build/vdi_frontend/abstract)
$(FRONTEND_VIEWS)/vdi_frontend.lef: abstract-vdi_frontend
endif

$(call stamp,vdi_top,floorplan): $(TOP_OUTLINE)/outline.mk

# The supply bumps in the sign-off configuration follow the outline.
.PHONY: top-bumps
top-bumps: $(TOP_OUTLINE)/outline.tcl
	tclsh flow/vdi_top/bumps.tcl $(TOP_OUTLINE)/outline.tcl signoff/vdi_top.toml

# REPORTS
TOP_PLACED := $(call results,vdi_top)/3_place.odb

.PHONY: report-top image-top image-top-route early-top
report-top:
	$(MAKE) --no-print-directory report BLOCK=vdi_top

image-top: place-vdi_top
	IMAGE_DB=$(TOP_PLACED) IMAGE_FILE=doc/images/vdi_top_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/vdi_top/image.tcl

# The picture in the README: the finished top after its closing repair.
image-top-route: eco-vdi_top
	IMAGE_DB=$(call result_eco,vdi_top) IMAGE_FILE=doc/images/vdi_top_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/vdi_top/image.tcl

early-top: place-vdi_top
	signoff run signoff/vdi_top.toml --early $(TOP_PLACED) --out build/vdi_top/early \
	  -D slice_views=$(SLICE_VIEWS) -D frontend_views=$(FRONTEND_VIEWS)

# FLOORPLAN CHECK
# Each level's placed database is held to the floorplan and scan targets. The bad case must
# be rejected on each of its planted faults, which shows that the check can fail.
FLOORPLAN_CHECK = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad $(foreach level,vdi_top $(PARTITIONS),check-floorplan-$(level))
check-floorplan: $(foreach level,vdi_top $(PARTITIONS),check-floorplan-$(level))

check-floorplan-vdi_top: place-vdi_top
	CHECK_LEVEL=vdi_top CHECK_DB=$(TOP_PLACED) CHECK_OUTLINE=$(TOP_OUTLINE)/outline.tcl \
	  CHECK_CONFIG=flow/vdi_top/config.mk $(FLOORPLAN_CHECK)

$(foreach level,$(PARTITIONS),check-floorplan-$(level)): check-floorplan-%: place-%
	CHECK_LEVEL=$* CHECK_DB=$(call results,$*)/3_place.odb CHECK_CONFIG=flow/$*/config.mk $(FLOORPLAN_CHECK)

check-floorplan-bad:
	mkdir -p build/vdi_top/check_bad
	if CHECK_LEVEL=vdi_top CHECK_DB=tests/cases/floorplan_bad/vdi_top.def \
	  CHECK_LEF="$(wildcard tests/cases/floorplan_bad/*.lef)" \
	  CHECK_OUTLINE=tests/cases/floorplan_bad/outline.tcl CHECK_CONFIG=flow/vdi_top/config.mk \
	  $(FLOORPLAN_CHECK) > build/vdi_top/check_bad/log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep -q "^FAIL partition u_slice1 orientation R0" build/vdi_top/check_bad/log
	grep -q "^FAIL keep-out obstruction on every routing and cut layer (missing: M9)" build/vdi_top/check_bad/log
	grep -q "^FAIL no cell or macro in the keep-out (1 found stray_buffer)" build/vdi_top/check_bad/log
	grep -q "^FAIL pins lane_\*: 200 on the west edge (1 elsewhere" build/vdi_top/check_bad/log
	echo "floorplan check rejected the bad floorplan:"; grep "^FAIL" build/vdi_top/check_bad/log

# SECOND CLOSING REPAIR
# The closing repair routes the nets that it changes once more, and nothing judges them after
# that: in r27 one such net (92 um from an INVx1 in the band to the register port's output
# buffer at the north edge) came out at 351 ps of slew at SS, which the top's own run and flat
# timing both failed. The top's closing repair therefore runs a second time on its own result
# and extraction, and then the stage is finished as before. The second round also keeps a
# larger setup margin, because flat timing read r27's increment paths into the slices up to
# 6 ps worse than the top's timing on the views (the slices' input buffers see the real slew).
# It reads constraints/vdi_top_repair.sdc, which adds 45 ps of setup uncertainty on the paths
# into the partitions, because the last flat miss of r27 read 44 ps better on the slice's view.
ECO_SECOND_SETUP_MARGIN := 15
ECO_SECOND_SDC := constraints/vdi_top_repair.sdc
eco_inputs_vdi_top += mk/top.mk $(ECO_SECOND_SDC)
top_eco_second = $(call final_results,vdi_top)2
# Both rounds run the shared closing repair through flow/vdi_top/closing/eco.tcl, which tries
# the incremental detailed route again when it stops on a pin with no access point (r33).
TOP_ECO_SCRIPT := flow/vdi_top/closing/eco.tcl
eco_inputs_vdi_top += $(TOP_ECO_SCRIPT)
$(eval command_eco_once = $(value command_eco))
command_eco = $(if $(filter vdi_top,$(1)),$(subst RUN_SCRIPT=flow/common/eco.tcl,RUN_SCRIPT=$(TOP_ECO_SCRIPT),$(command_eco_once)) && $(command_eco_second),$(command_eco_once))
command_eco_second = rm -rf $(top_eco_second) && mkdir -p $(top_eco_second) && \
  cp $(call final_results,vdi_top)/6_1_fill.sdc $(call final_results,vdi_top)/6_final.sdc && \
  $(call orfs,vdi_top) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_second \
  ECO_RESULTS_DIR=$(top_eco_second) ECO_SETUP_MARGIN=$(ECO_SECOND_SETUP_MARGIN) FLOW_SDC=$(ECO_SECOND_SDC) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
  rm -rf $(call final_results,vdi_top) && mv $(top_eco_second) $(call final_results,vdi_top) && \
  $(call orfs,vdi_top) FLOW_VARIANT=eco do-6_report && $(command_clock_trim) && \
  $(call orfs,vdi_top) FLOW_VARIANT=eco do-6_report do-gds

# CLOCK TRIM AT BOTH CORNERS
# The groups of the top's tree are aligned at the slow corner, and the small zones of spare flops
# in the gaps hang on long chains of delay buffers that scale between the corners unlike the rest
# of the tree (r29: the flops' spread read 53.7 ps at FF against the 47 ps of make clock-tree;
# r30 before the trim: 53.8 ps at SS and 57.1 ps at FF). flow/vdi_top/clock_trim.tcl times the
# finished database at SS and at FF, each in a session of its own, and swaps delay buffers over
# at most 16 flops from LVT to RVT (same footprint, no wire changes) until both spreads are
# 3 ps inside the bar or no swap helps. The database is then finished again, and make
# clock-tree judges both corners.
CLOCK_TRIM_BAR_PS := 47
CLOCK_TRIM_MARGIN_PS := 3
CLOCK_TRIM_MAX_FLOPS := 16
CLOCK_TRIM_LOGS = build/vdi_top/logs/asap7/vdi_top/eco
eco_inputs_vdi_top += flow/vdi_top/clock_trim.tcl
clock_trim_libs_SS = $(FLAT_LIBS_SS) $(SLICE_VIEWS)/vdi_slice_slow.lib $(FRONTEND_VIEWS)/vdi_frontend_slow.lib
clock_trim_libs_FF = $(FLAT_LIBS_FF) $(SLICE_VIEWS)/vdi_slice_fast.lib $(FRONTEND_VIEWS)/vdi_frontend_fast.lib
clock_trim_openroad = openroad -threads 2 -no_init -no_splash -exit flow/vdi_top/clock_trim.tcl
clock_trim_measure = TRIM_MODE=measure TRIM_CORNER=$(1) TRIM_DB=$(call final_results,vdi_top)/6_final.odb \
  TRIM_SPEF=$(call final_results,vdi_top)/6_final.spef TRIM_SDC=constraints/vdi_top_func.sdc \
  TRIM_LIBS='$(clock_trim_libs_$(1))' TRIM_TABLE=$(CLOCK_TRIM_LOGS)/clock_trim_$(1).tsv \
  $(clock_trim_openroad) > $(CLOCK_TRIM_LOGS)/clock_trim_$(1).log 2>&1
command_clock_trim = $(MAKE) --no-print-directory flat-liberty && \
  $(call clock_trim_measure,SS) && $(call clock_trim_measure,FF) && \
  TRIM_MODE=apply TRIM_DB=$(call final_results,vdi_top)/6_final.odb \
  TRIM_OUT=$(call final_results,vdi_top)/6_1_fill.odb TRIM_TABLE_SS=$(CLOCK_TRIM_LOGS)/clock_trim_SS.tsv \
  TRIM_TABLE_FF=$(CLOCK_TRIM_LOGS)/clock_trim_FF.tsv TRIM_BAR_PS=$(CLOCK_TRIM_BAR_PS) \
  TRIM_MARGIN_PS=$(CLOCK_TRIM_MARGIN_PS) TRIM_MAX_SWAPS=40 TRIM_MAX_FLOPS=$(CLOCK_TRIM_MAX_FLOPS) \
  $(clock_trim_openroad) > $(CLOCK_TRIM_LOGS)/clock_trim.log 2>&1 && \
  grep -h FLW-0985 $(CLOCK_TRIM_LOGS)/clock_trim_SS.log $(CLOCK_TRIM_LOGS)/clock_trim_FF.log $(CLOCK_TRIM_LOGS)/clock_trim.log
