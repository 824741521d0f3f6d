# HAND-OFF VIEWS
# Each level's GDS, netlist, parasitics and constraints come from its finished database, and
# its LEF and Liberty from the abstract written from that database. A missing view stops the
# target, so a partial hand-off is never mistaken for a whole one.
HANDOFF_DIR := build/handoff/rev_a
HANDOFF_LEVELS := $(PARTITIONS) vdi_top

# The closing repair writes its SDC as 6_1_fill.sdc, the finishing step's input.
handoff_views = $(call final_results,$(1))/6_final.gds $(call final_results,$(1))/6_final.v \
  $(call final_results,$(1))/6_final.spef $(call final_results,$(1))/6_1_fill.sdc \
  build/$(1)/abstract/$(1).lef $(foreach corner,slow fast typ,build/$(1)/abstract/$(1)_$(corner).lib)

.PHONY: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

$(foreach level,$(HANDOFF_LEVELS),handoff-$(level)): handoff-%: eco-%
	$(MAKE) --no-print-directory abstract-$*
	mkdir -p $(HANDOFF_DIR)/$*
	for view in $(call handoff_views,$*); do \
	  test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; \
	  cp $$view $(HANDOFF_DIR)/$*/; \
	done
	echo "handoff: $* views in $(HANDOFF_DIR)/$*"

# SIGN-OFF
# Every level is judged whole, partitions first because the top's levels check needs their
# runs, and then the project's own checks. The clock tree is measured in the same order,
# because the top's table adds each partition's own insertion delay, and flat timing reads
# every level's netlist and extraction at once.
.PHONY: signoff
signoff: $(foreach level,$(HANDOFF_LEVELS),eco-$(level))
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks check-bad check-floorplan check-floorplan-bad || status=1; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-spares BLOCK=$$level SPARES_DB=$(call final_results,$$level)/6_final.odb || status=1; \
	  $(MAKE) --no-print-directory clock-tree LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status
