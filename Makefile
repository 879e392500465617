# Chinaberry-ACQ build

TOP := chinaberry_acq
BUILD ?= build

.PHONY: all
all: gds

include tools/tools.mk
include flow/flow.mk
include flow/loop.mk
include tb/tb.mk
include tb/checks.mk
include model/model.mk
include model/murphi/murphi.mk
include eco/eco.mk
include flow/compact.mk
include lp/lp.mk
include fast/fast.mk
include flow/power.mk

SIGNOFF := signoff

# Test command of CI: sign-off's function checks with coverage, the flow of each level through
# detailed placement with its own checks, equivalence and early sign-off, the proofs of the
# low-power revision and of the speed grade against B1, the scheduler bench, the model's tests and
# the four-state check
.PHONY: ci ci-function
ci: ci-function flow-ci compact-ci lp-ci fast-ci sim-sched model-test xcheck xcheck-bad
	@echo "ci: PASS"

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# Full sign-off of A0, of revision B1, of the compact derivative, of its low-power revision and of
# the speed grade from the committed files, each followed by the project's own checks on its
# database. The levels' sign-offs are independent, so three lanes run side by side: A0 then B1,
# the derivative then the low-power revision, and the speed grade. They peak near 32 GB, so run
# nothing else beside them: with CI beside them the kernel stopped two of the router's checks.
.PHONY: signoff signoff-own signoff-a0-b1 signoff-derivatives signoff-fast
signoff: gds
	$(MAKE) rebuild-check rebuild-check-bad
	$(MAKE) -j3 --output-sync=line signoff-a0-b1 signoff-derivatives signoff-fast

# Each lane runs its own targets one after another: with the two jobs handed down, a sub-make ran a
# bad input of a check before the report that it copies was written
signoff-a0-b1:
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
	$(MAKE) -j1 b1-signoff b1-own b1-equiv-bad
	$(MAKE) -j1 signoff-own

signoff-derivatives:
	$(MAKE) -j1 compact-signoff
	$(MAKE) -j1 lp-signoff lp-rebuild-check

signoff-fast:
	$(MAKE) -j1 fast-signoff

signoff-own: gds
	$(MAKE) clock-report clock-check-bad clock-paths CLOCK_STAGE=11_finish
	$(MAKE) flow-check-final scan-sim scan-sim-bad xcheck-netlist xcheck-netlist-bad
	$(MAKE) sram-margin sram-margin-bad loop-report LOOP_STAGE=11_finish
