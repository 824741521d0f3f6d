# HAND-OFF VIEWS
# Each level's GDS, netlist, parasitics and constraints come from its finished database, and
# its LEF and Liberty from the abstract written from that database. A missing view stops the
# target, so a partial hand-off is never mistaken for a whole one, and so does a GDS other than
# the one that the level's last whole run (make signoff) judged.
HANDOFF_DIR := build/handoff/rev_a
HANDOFF_LEVELS := $(PARTITIONS) vdi_top

# The closing repair writes its SDC as 6_1_fill.sdc, the finishing step's input. The SDC of each
# mode goes along as written, because the signal ports' budgets are set from the clock tree.
handoff_views = $(call final_results,$(1))/6_final.gds $(call final_results,$(1))/6_final.v \
  $(call final_results,$(1))/6_final.spef $(call final_results,$(1))/6_1_fill.sdc \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
  build/$(1)/abstract/$(1).lef $(foreach corner,slow fast typ,build/$(1)/abstract/$(1)_$(corner).lib)

.PHONY: handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

$(foreach level,$(HANDOFF_LEVELS),handoff-$(level)): handoff-%: eco-%
	$(MAKE) --no-print-directory abstract-$*
	gds=$(call final_results,$*)/6_final.gds; \
	$(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  build/signoff/$*/report.json $$gds "$$(sha256sum < $$gds | cut -d' ' -f1)" || { \
	  echo "handoff: $$gds is not the GDS that the whole run in build/signoff/$* judged"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/$*
	for view in $(call handoff_views,$*); do \
	  test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; \
	  cp $$view $(HANDOFF_DIR)/$*/; \
	done
	echo "handoff: $* views in $(HANDOFF_DIR)/$*"

# SIGN-OFF
# Each partition's closing repair is made first, and its whole run judges and records the GDS
# that the top then merges. Only then are the top's stages made and the top judged, because the
# top's levels check needs each partition's own run on exactly that GDS. The partitions' GDS are
# hashed after their runs and checked again before the top's run and at the end, so that a step
# which rewrites one fails the target. The clock tree is measured in the same order, because the
# top's table adds each partition's own insertion delay, and flat timing reads every level's
# netlist and extraction at once.
PARTITION_GDS_HASHES := build/signoff/partition_gds.sha256
partition_gds = $(foreach level,$(PARTITIONS),$(call final_results,$(level))/6_final.gds)
check_partition_gds = sha256sum --quiet -c $(PARTITION_GDS_HASHES) || { \
  echo "signoff: a partition's GDS changed after its own whole run"; status=1; }

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory $(foreach level,$(PARTITIONS),eco-$(level)) || status=1; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level --record || status=1; \
	done; \
	mkdir -p $(dir $(PARTITION_GDS_HASHES)); \
	sha256sum $(partition_gds) > $(PARTITION_GDS_HASHES) || status=1; \
	$(MAKE) --no-print-directory eco-vdi_top || status=1; \
	$(check_partition_gds); \
	signoff run signoff/vdi_top.toml --out build/signoff/vdi_top || status=1; \
	$(MAKE) --no-print-directory checks check-bad check-floorplan check-floorplan-bad || status=1; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-spares BLOCK=$$level SPARES_DB=$(call final_results,$$level)/6_final.odb || status=1; \
	  $(MAKE) --no-print-directory clock-tree LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(check_partition_gds); \
	exit $$status
