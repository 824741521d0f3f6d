FLOW_HOME ?= /opt/orfs/flow
# Thread counts are pinned for each level, because the placer, the router and the repairs give
# the same result again only at the same count. The count is part of each stage's settings.
NUM_CORES ?= 4
cores_vdi_slice := 4
cores_vdi_frontend := 4
cores_vdi_top := 8
cores = $(or $(cores_$(1)),$(NUM_CORES))
BLOCK ?= vdi_slice

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# BLOCKS AND STAGES
# Other makefiles under mk/ add their own blocks to FLOW_BLOCKS and their goals to ALL_GOALS.
PARTITIONS := vdi_slice vdi_frontend
FLOW_BLOCKS := $(PARTITIONS)
ALL_GOALS :=
STAGES := synth floorplan place cts route final eco
# The views for the top come from the finished block, with its tree and extracted parasitics.
ABSTRACT_STAGE ?= eco

results = build/$(1)/results/asap7/$(1)/base
# The signed-off database is the one after the closing repair on the routed block.
final_results = build/$(1)/results/asap7/$(1)/eco
stamp = build/$(1)/stamps/$(2)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has
# no scan twin. The scan flops stay usable, so that repair can size the ones that the scan swap
# places, and synthesis cannot map to them because they are no plain flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
ORFS_ARGS ?=
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) \
  NUM_CORES=$(call cores,$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS)

# STAGE INPUTS
# A stage is redone when the content of one of these files, the settings string or the stamp
# of the stage before it changes.
RTL_vdi_slice = $(wildcard rtl/common/*.sv rtl/slice/*.sv)
RTL_vdi_frontend = $(wildcard rtl/common/*.sv rtl/frontend/*.sv)
rtl_files = $(if $(RTL_$(1)),$(RTL_$(1)),$(wildcard rtl/*/*.sv))
view_scripts = flow/common/abstract.tcl flow/common/report.tcl flow/common/image.tcl
# A block reads its own folder and the shared scripts that its makefiles name. The clock-tree,
# routing and finishing settings stand in backend.mk and are read from the clock-tree stage on,
# so a change to them leaves the floorplan and the placement as they are.
shared_scripts = $(wildcard flow/common/*.tcl scripts/*.tcl)
named_in = $(foreach file,$(shared_scripts),$(if $(shell grep -lsF '$(file)' $(1)),$(file)))
backend_named = $(foreach file,$(shared_scripts) $(wildcard flow/$(1)/*.tcl),\
  $(if $(shell grep -lsF '$(file)' flow/$(1)/backend.mk),$(file)))
backend_files = $(wildcard flow/$(1)/backend.mk) $(call backend_named,$(1))
placement_makefiles = $(filter-out flow/$(1)/backend.mk,$(wildcard flow/$(1)/*.mk))
flow_files = $(filter-out $(view_scripts) $(filter flow/$(1)/%,$(call backend_named,$(1))),\
  $(wildcard flow/$(1)/*.tcl) $(call placement_makefiles,$(1)) $(call named_in,$(call placement_makefiles,$(1))))

inputs_synth = $(call rtl_files,$(1)) flow/$(1)/config.mk constraints/$(1)_func.sdc
inputs_floorplan = $(call flow_files,$(1)) constraints/$(1)_func.sdc
inputs_place = $(inputs_floorplan)
inputs_cts = $(call backend_files,$(1)) constraints/$(1)_func.sdc
inputs_route = $(inputs_cts)
inputs_final = $(inputs_cts)
inputs_eco = $(inputs_cts) flow/common/eco.tcl Makefile $(eco_inputs_$(1))
inputs_abstract = flow/common/abstract.tcl constraints/$(1)_func.sdc

result_synth = $(call results,$(1))/1_synth.odb
result_floorplan = $(call results,$(1))/2_floorplan.odb
result_place = $(call results,$(1))/3_place.odb
result_cts = $(call results,$(1))/4_cts.odb
result_route = $(call results,$(1))/5_route.odb
result_final = $(call results,$(1))/6_final.odb
result_eco = $(call final_results,$(1))/6_final.odb
result_abstract = build/$(1)/abstract/$(1).lef

after_synth = floorplan place cts route final eco abstract
after_floorplan = place cts route final eco abstract
after_place = cts route final eco abstract
after_cts = route final eco abstract
after_route = final eco abstract
after_final = eco abstract
after_eco = abstract
after_abstract =

# STAGE COMMANDS
command_synth = $(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
command_floorplan = $(call orfs,$(1)) do-floorplan
command_place = $(call orfs,$(1)) do-place
command_cts = $(call orfs,$(1)) do-cts
command_route = $(call orfs,$(1)) do-route
command_final = $(call orfs,$(1)) do-finish do-gds

# CLOSING REPAIR
# Slew, capacitance, setup and hold are repaired on the routed block with its own extraction,
# only the changed nets are routed again, and the result is finished as the flow variant eco.
# That extraction read as sign-off did, so setup and hold keep only 5 ps in hand.
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 5
# The top's closing repair ends in the merge of the partitions' finished layouts, so it follows
# their closing repairs and is redone when one of their GDS changes.
eco_inputs_vdi_top = $(foreach level,$(PARTITIONS),$(call final_results,$(level))/6_final.gds)
$(call stamp,vdi_top,eco): $(foreach level,$(PARTITIONS),$(call stamp,$(level),eco))
command_eco = rm -rf $(call final_results,$(1)) && mkdir -p $(call final_results,$(1)) && \
  $(call orfs,$(1)) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
  ECO_RESULTS_DIR=$(call final_results,$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
  $(call orfs,$(1)) FLOW_VARIANT=eco do-6_report do-gds

# The Liberty views are written in one session a corner, because with several corners loaded
# every view gets the slow corner's clock-to-output.
source_of_place = 3_place
source_of_final = 6_final
source_of_eco = 6_final
variant_of_place = base
variant_of_final = base
variant_of_eco = eco
command_abstract = mkdir -p build/$(1)/abstract && \
  $(foreach corner,slow fast typ,$(call orfs,$(1)) run RUN_SCRIPT=flow/common/abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) FLOW_VARIANT=$(variant_of_$(ABSTRACT_STAGE)) \
  ABSTRACT_SOURCE=$(source_of_$(ABSTRACT_STAGE)) ABSTRACT_DIR=build/$(1)/abstract &&) true

# STAMPS
# $(1) block, $(2) stage, $(3) stage before it
define stage_rule
$(call stamp,$(1),$(2)): $(if $(3),$(call stamp,$(1),$(3))) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$( { $(if $(3),cat $(call stamp,$(1),$(3));) \
	  echo '$(DONT_USE_CELLS) $(ORFS_ARGS) $(call cores,$(1))'; \
	  sha256sum $(inputs_$(2)); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $$@ ] && [ -f $(result_$(2)) ] && [ "$$$$(cat $$@)" = "$$$$hash" ]; then \
	  echo "$(1) $(2): inputs unchanged, kept"; \
	else \
	  rm -f $$@ $(foreach later,$(after_$(2)),$(call stamp,$(1),$(later))); \
	  $(command_$(2)) && echo $$$$hash > $$@; \
	fi

.PHONY: $(2)-$(1)
$(2)-$(1): $(call stamp,$(1),$(2))
endef

.PHONY: FORCE
FORCE:

# Blocks, goals and rules of other levels
-include $(sort $(wildcard mk/*.mk))

$(foreach block,$(FLOW_BLOCKS),\
  $(eval $(call stage_rule,$(block),synth,))\
  $(eval $(call stage_rule,$(block),floorplan,synth))\
  $(eval $(call stage_rule,$(block),place,floorplan))\
  $(eval $(call stage_rule,$(block),cts,place))\
  $(eval $(call stage_rule,$(block),route,cts))\
  $(eval $(call stage_rule,$(block),final,route))\
  $(eval $(call stage_rule,$(block),eco,final))\
  $(eval $(call stage_rule,$(block),abstract,$(ABSTRACT_STAGE))))

# GOALS
.PHONY: all $(STAGES) abstract report image early
all: $(foreach block,$(PARTITIONS),place-$(block) abstract-$(block)) $(ALL_GOALS)

$(STAGES) abstract: %: %-$(BLOCK)

# Timing, area, threshold-voltage mix and scan chain of the placed block
REPORT_STAGE ?= 3_place
report:
	mkdir -p build/$(BLOCK)/reports
	$(call orfs,$(BLOCK)) run RUN_SCRIPT=flow/common/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	  REPORT_SOURCE=$(REPORT_STAGE) REPORT_DIR=build/$(BLOCK)/reports

# Pictures of the placed block (the default) or of the finished one (IMAGE_STAGE=6_final)
IMAGE_STAGE ?= 3_place
image_name = $(if $(filter 3_place,$(IMAGE_STAGE)),place,route)
image:
	QT_QPA_PLATFORM=offscreen $(call orfs,$(BLOCK)) run RUN_SCRIPT=flow/common/image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_SOURCE=$(IMAGE_STAGE) IMAGE_FILE=doc/images/$(BLOCK)_$(image_name).png

early: place-$(BLOCK)
	signoff run signoff/$(BLOCK).toml --early $(call result_place,$(BLOCK)) --out build/$(BLOCK)/early
