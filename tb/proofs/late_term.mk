# Proof of M1's late count term

LATE_TERM_DIR := $(BUILD)/late_term_proof
LATE_TERM_RTL := acq_bank_sched.sv acq_late_count.sv acq_dump.sv
LATE_TERM_TIMEOUT ?= 3600
SBY ?= sby

# Copy the sources beside the proof script
define late_term_setup
	@mkdir -p $(LATE_TERM_DIR)/rtl
	cp $(addprefix $(M1_RTL_DIR)/,$(LATE_TERM_RTL)) $(LATE_TERM_DIR)/rtl/
	cp tb/proofs/late_term_proof.sv tb/proofs/late_term_proof.sby $(LATE_TERM_DIR)/
endef

# Run a task of the proof script. It must end with the given status and, on a failure, with the
# given assertion. A crash or a time-out leaves no status line and fails.
# $(call late_term_task,TASK,STATUS,ASSERTION)
define late_term_task
	@echo "late-term: running task $(1), which must end with $(2)"
	@cd $(LATE_TERM_DIR) && timeout $(LATE_TERM_TIMEOUT) $(SBY) -f late_term_proof.sby $(1) > $(1).log 2>&1; \
	  echo "late-term: sby exited with $$? on task $(1)"
	@grep -q "DONE ($(2), rc=" $(LATE_TERM_DIR)/$(1).log \
	  || { tail -n 20 $(LATE_TERM_DIR)/$(1).log; echo "late-term: task $(1) did not end with $(2)"; exit 1; }
	$(if $(3),@grep -m 1 -F "failed assertion late_term_proof.$(3) " $(LATE_TERM_DIR)/$(1).log \
	  || { tail -n 20 $(LATE_TERM_DIR)/$(1).log; echo "late-term: task $(1) failed on another assertion"; exit 1; })
	@echo "late-term: task $(1) ended with $(2), as it must"
endef

# Prove the term by induction and by PDR, then show that the assumptions still let a window wait
# for its dump, so that neither proof holds only for want of traces. The reach with 104 lanes
# takes about ten minutes, so CI runs it with 4.
late-term-proof: $(M1_RTL_DIR)/.done
	$(late_term_setup)
	$(call late_term_task,prove,PASS)
	$(call late_term_task,prove_pdr,PASS)
	$(call late_term_task,reach_small,FAIL,no_pending)
	@echo "late-term: the term never holds on M1's scheduler and dump unit"

late-term-reach: $(M1_RTL_DIR)/.done
	$(late_term_setup)
	$(call late_term_task,reach,FAIL,no_pending)

# Bounded check of the term alone from reset
late-term-bmc: $(M1_RTL_DIR)/.done
	$(late_term_setup)
	$(call late_term_task,bmc,PASS)

# The term must be found on a scheduler copy without rule 4's win_first blocking. The copy is
# proved with 4 lanes, which keeps the counterexample short.
LATE_TERM_BAD_SED := s/ | (acc_win_first \& dirty\[acc_set\])//
late-term-proof-bad: $(M1_RTL_DIR)/.done
	$(late_term_setup)
	sed -e "$(LATE_TERM_BAD_SED)" $(M1_RTL_DIR)/acq_bank_sched.sv > $(LATE_TERM_DIR)/rtl/acq_bank_sched_bad.sv
	! cmp -s $(M1_RTL_DIR)/acq_bank_sched.sv $(LATE_TERM_DIR)/rtl/acq_bank_sched_bad.sv
	$(call late_term_task,bad,FAIL,late_term)
	@echo "late-term: the term is found without the win_first blocking, as it must be"

.PHONY: late-term-proof late-term-reach late-term-bmc late-term-proof-bad
