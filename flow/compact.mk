# Compact derivative: the B1 function laid out afresh in the smaller outline

COMPACT_NAME := $(TOP)-compact
COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml

# The A0 flow's rules, run on the patched RTL with the derivative's settings, folder and targets
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_LEVEL=compact FLOW_DIR=$(COMPACT_DIR) \
	DESIGN_JSON=designs/base/$(COMPACT_NAME).json SIGNOFF_CONFIG=$(COMPACT_CONFIG) REVISION=compact SIGNOFF_NAME=$(COMPACT_NAME) \
	EARLY_OUT=$(BUILD)/ci/compact_early FLOOR_TARGETS="--max-utilization 70" \
	LAYOUT_IMAGE=runs/compact_layout.png NETLIST=$(COMPACT_DIR)/final.v CHECKS_BUILD=$(COMPACT_DIR)/checks

# Any flow target of A0 as compact-TARGET, such as compact-flow, compact-gds or compact-clock-report
compact-%: $(B1_RTL_DIR)/.done
	$(COMPACT_MAKE) $*

# What CI runs for the derivative: the flow through detailed placement, its floorplan check and
# the check's bad input, equivalence of the placed netlist with the patched RTL, and early sign-off
compact-ci: $(B1_RTL_DIR)/.done $(WIN_BUILD)/b1/rtl/.done
	$(COMPACT_MAKE) flow flow-check flow-check-bad flow-equiv flow-early
.PHONY: compact-ci

# Sign-off of the derivative from its routed database with the winning set's rule, then the
# project's own checks on it
compact-signoff: $(B1_RTL_DIR)/.done
	$(MAKE) --no-print-directory win-compact
	$(SIGNOFF) run $(COMPACT_CONFIG)
	$(WIN_compact_MAKE) own-checks
.PHONY: compact-signoff

# A0, B1 and the derivative must rebuild exactly as released: routed DEF by SHA-256, GDS by a
# digest without its dates
REBUILD_DIR := $(BUILD)/rebuild
rebuild-check: $(FLOW_DIR)/final.gds $(B1_DIR)/final.gds $(B1_RTL_DIR)/.done
	$(COMPACT_MAKE) gds
	sha256sum --check runs/rebuild_def.sha256
	@mkdir -p $(REBUILD_DIR)
	$(PYTHON) flow/gds_digest.py $(FLOW_DIR)/final.gds $(B1_DIR)/final.gds $(COMPACT_DIR)/final.gds > $(REBUILD_DIR)/gds.digest
	diff runs/rebuild_gds.digest $(REBUILD_DIR)/gds.digest
	@echo "rebuild: A0, B1 and the compact derivative match the released DEF and GDS"

# The GDS digest must ignore a changed write date and see a changed library name
rebuild-check-bad: $(FLOW_DIR)/final.gds
	@mkdir -p $(REBUILD_DIR)/bad
	cp $(FLOW_DIR)/final.gds $(REBUILD_DIR)/bad/dated.gds
	printf '\007\351' | dd of=$(REBUILD_DIR)/bad/dated.gds bs=1 seek=10 conv=notrunc status=none
	cp $(FLOW_DIR)/final.gds $(REBUILD_DIR)/bad/renamed.gds
	printf 'M' | dd of=$(REBUILD_DIR)/bad/renamed.gds bs=1 seek=38 conv=notrunc status=none
	$(PYTHON) flow/gds_digest.py $(FLOW_DIR)/final.gds $(REBUILD_DIR)/bad/dated.gds $(REBUILD_DIR)/bad/renamed.gds | cut -d' ' -f1 > $(REBUILD_DIR)/bad/digests
	@! cmp -s $(FLOW_DIR)/final.gds $(REBUILD_DIR)/bad/dated.gds || { echo "rebuild: the dated copy is unchanged"; exit 1; }
	@test "$$(sed -n 1p $(REBUILD_DIR)/bad/digests)" = "$$(sed -n 2p $(REBUILD_DIR)/bad/digests)" || { echo "rebuild: a changed date changed the digest"; exit 1; }
	@test "$$(sed -n 1p $(REBUILD_DIR)/bad/digests)" != "$$(sed -n 3p $(REBUILD_DIR)/bad/digests)" || { echo "rebuild: the digest missed a changed library name"; exit 1; }
	@echo "rebuild: the digest ignores the write date and fails on a changed library name, as it must"
.PHONY: rebuild-check rebuild-check-bad
