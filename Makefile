# Chinaberry-ACQ build

TOP := chinaberry_acq
BUILD ?= build

# Every level's RTL and routed database with the winning set's rule, one folder a level
WIN_BUILD := $(BUILD)/win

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
include eco/m1.mk
include eco/win.mk
include eco/win_proof.mk
include tb/m1.mk
include tb/mutants.mk
include tb/proofs/late_term.mk
include tb/proofs/queue_gate.mk
include flow/power.mk

SIGNOFF := signoff

# Test command of CI: sign-off's function checks with coverage, the flow of each level through
# detailed placement with its own checks, equivalence and early sign-off, the proofs of the
# low-power revision and of the speed grade against B1, M1's benches and proofs, the scheduler
# bench, the model's tests, the four-state check, and the winning set's RTL in every level with
# the bad inputs of its checks
.PHONY: ci ci-function
ci: ci-function flow-ci compact-ci lp-ci fast-ci m1-ci mutant-proofs mutant-proofs-bad mutant-tests sim-sched order-check-bad model-test xcheck xcheck-bad \
	win-same sim-win-bad win-check-bad
	@echo "ci: PASS"

ci-function: $(WIN_BUILD)/a0/rtl/.done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# Full sign-off of A0, of revision B1, of the compact derivative, of its low-power revision, of
# the speed grade and of its revision M1 from the committed files, each level with the winning
# set's rule by the ECO on its routed database, and each followed by the project's own checks on
# that database. The levels' sign-offs are independent, except that M1 is an ECO on the speed
# grade's database, so two lanes run side by side: A0, B1 and then the low-power
# revision, and the speed grade, M1 and then the compact derivative. Each sign-off's router check
# takes about 10 GB at its peak; with three lanes, or with CI beside two, the kernel stopped it for
# want of memory, so run nothing else beside them.
.PHONY: signoff signoff-own own-checks signoff-a0-b1 signoff-derivatives signoff-fast
signoff: gds
	$(MAKE) rebuild-check rebuild-check-bad
	$(MAKE) -j2 --output-sync=line signoff-a0-b1 signoff-derivatives
	$(MAKE) win-rebuild-check win-cone-proofs win-cone-proof-bad

# Each lane runs its own targets one after another: with the two jobs handed down, a sub-make ran a
# bad input of a check before the report that it copies was written
signoff-a0-b1:
	$(MAKE) -j1 win-a0
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
	$(MAKE) -j1 b1-signoff b1-own b1-equiv-bad
	$(MAKE) -j1 signoff-own
	$(MAKE) -j1 lp-signoff lp-rebuild-check

signoff-derivatives:
	$(MAKE) -j1 signoff-fast
	$(MAKE) -j1 compact-signoff

signoff-fast:
	$(MAKE) -j1 fast-signoff fast-rebuild-check
	$(MAKE) -j1 m1-signoff m1-rebuild-check

# The own checks on A0's database with the rule, and the proof of its ECO netlist
signoff-own: win-a0
	$(WIN_a0_MAKE) own-checks
	$(MAKE) -j1 win-a0-equiv

# The own checks of the flow folder that a make is given
own-checks: gds
	$(MAKE) clock-report clock-check-bad clock-paths CLOCK_STAGE=11_finish
	$(MAKE) flow-check-final scan-sim scan-sim-bad xcheck-netlist xcheck-netlist-bad
	$(MAKE) sram-margin sram-margin-bad loop-report LOOP_STAGE=11_finish
