# Compact derivative: the B1 function laid out afresh in the smaller outline

COMPACT_NAME := $(TOP)-compact
COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml

# The A0 flow's rules, run on the patched RTL with the derivative's settings, folder and targets
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_LEVEL=compact FLOW_DIR=$(COMPACT_DIR) \
	DESIGN_JSON=designs/$(COMPACT_NAME).json SIGNOFF_CONFIG=$(COMPACT_CONFIG) REVISION=compact \
	EARLY_OUT=$(BUILD)/ci/compact_early FLOOR_TARGETS="--max-utilization 70"

# Any flow target of A0 as compact-TARGET, such as compact-flow, compact-gds or compact-clock-report
compact-%: $(B1_RTL_DIR)/.done
	$(COMPACT_MAKE) $*

# What CI runs for the derivative: the flow through detailed placement, its floorplan check and
# the check's bad input, equivalence of the placed netlist with the patched RTL, and early sign-off
compact-ci: $(B1_RTL_DIR)/.done
	$(COMPACT_MAKE) flow flow-check flow-check-bad flow-equiv flow-early
.PHONY: compact-ci
