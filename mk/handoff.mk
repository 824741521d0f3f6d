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
# netlist and extraction at once. Rev B follows on Rev A's finished databases: its ECO, the
# whole run of each level it changes, the layout comparison and the spare check of each.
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
	$(MAKE) --no-print-directory revb-eco-vdi_top || status=1; \
	for level in $(REVB_CHANGED); do \
	  signoff run signoff/$${level}_revb.toml --out build/signoff/$${level}_revb || status=1; \
	  $(MAKE) --no-print-directory revb-xor LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-spares BLOCK=$$level \
	    SPARES_DB=$(REVB_WORK)/$$level/results/asap7/$$level/revb/6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory revb-xor-bad || status=1; \
	exit $$status

# REV B
# The levels that Rev B changes come from its ECO's results and views, the front end from Rev A.
# Each changed level's GDS must be the one that its Rev B whole run judged.
HANDOFF_REVB_DIR := build/handoff/rev_b
REVB_TOP_VIEWS ?= $(call revb_work,vdi_top)/abstract_revb
revb_views_vdi_slice = $(REVB_SLICE_VIEWS)
revb_views_vdi_top = $(REVB_TOP_VIEWS)
handoff_revb_views = $(call revb_results,$(1))/6_final.gds $(call revb_results,$(1))/6_final.v \
  $(call revb_results,$(1))/6_final.spef $(call revb_results,$(1))/6_1_fill.sdc \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
  $(revb_views_$(1))/$(1).lef $(foreach corner,slow fast typ,$(revb_views_$(1))/$(1)_$(corner).lib)

.PHONY: revb-abstract-vdi_top handoff-revb

# Rev B's top views, one session a corner, on Rev B's slice views.
revb-abstract-vdi_top:
	test -s $(call revb_results,vdi_top)/6_final.odb || { echo "revb-abstract: no Rev B top database"; exit 1; }
	mkdir -p $(REVB_TOP_VIEWS)
	$(foreach corner,slow fast typ,$(call revb_orfs,vdi_top) run RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(REVB_TOP_VIEWS) &&) true

handoff-revb: handoff-vdi_frontend revb-abstract-vdi_top
	for level in $(REVB_CHANGED); do \
	  gds=$(REVB_WORK)/$$level/results/asap7/$$level/revb/6_final.gds; \
	  $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	    build/signoff/$${level}_revb/report.json $$gds "$$(sha256sum < $$gds | cut -d' ' -f1)" || { \
	    echo "handoff-revb: $$gds is not the GDS that the whole run in build/signoff/$${level}_revb judged"; exit 1; }; \
	done
	$(foreach level,$(REVB_CHANGED),mkdir -p $(HANDOFF_REVB_DIR)/$(level) && \
	  for view in $(call handoff_revb_views,$(level)); do \
	    test -s $$view || { echo "handoff-revb: $$view is missing"; exit 1; }; \
	    cp $$view $(HANDOFF_REVB_DIR)/$(level)/; \
	  done &&) true
	mkdir -p $(HANDOFF_REVB_DIR)/vdi_frontend
	cp $(HANDOFF_DIR)/vdi_frontend/* $(HANDOFF_REVB_DIR)/vdi_frontend/
	echo "handoff-revb: views in $(HANDOFF_REVB_DIR)"
