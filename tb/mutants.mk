# Surviving mutants

MUTANTS_DIR := $(BUILD)/mutants
MUTANTS_THREADS := 4

# Sub-makes read the same top makefile as this run
MUTANTS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: mutant-proofs mutant-proofs-bad mutant-tests mutant-equiv-run mutant-unit-proof mutant-sched-run
mutant-proofs: mutant-wipe-set mutant-link-ready mutant-link-ready-lp mutant-queue-gate late-term-proof
	@echo "mutants: every proof passed"

mutant-proofs-bad: mutant-wipe-set-bad mutant-link-ready-bad mutant-link-ready-lp-bad mutant-queue-gate-bad late-term-proof-bad
	@echo "mutants: every bad input failed its proof, as it must"

mutant-tests: mutant-sweep-delay mutant-win-count mutant-rotator-clean mutant-skid-copy mutant-skid-copy-bad
	@echo "mutants: every test catches its mutant"

mutant-equiv-run:
	$(call equiv_run,$(MUTANT_NETLIST),$(MUTANT_WORK),$(MUTANT_STAGES))

# Copy a file and apply a mutant's change, which must change it
# $(call mutant_copy,SOURCE,TARGET,SED_EXPRESSIONS)
define mutant_copy
	@mkdir -p $(dir $(2))
	sed $(3) $(1) > $(2)
	! cmp -s $(1) $(2)
endef

# Synthesize the mutant's side, prove its netlist equal to its own RTL, then to the design's side
# from reset, so that the chain does not rest on synthesis alone.
# $(call mutant_proof,NAME,TOP,DESIGN_FILES,MUTANT_FILES,RESET)
define mutant_proof
	@mkdir -p $(MUTANTS_DIR)/$(1)
	@echo "mutants: synthesis of $(2) with mutant $(1)"
	SYNTH_TOP=$(2) SYNTH_OUT=$(MUTANTS_DIR)/$(1)/synth SYNTH_THREADS=$(MUTANTS_THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" \
	SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(4)" SYNTH_INCLUDES="" \
	SYNTH_SDC="$(SDC_FUNC)" SDC_HELPER_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(MUTANTS_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANTS_DIR)/$(1)/synth.log; exit 1; }
	@echo "mutants: proving the netlist of $(2) with mutant $(1) against its own RTL"
	$(MUTANTS_MAKE) mutant-equiv-run TOP=$(2) RTL_FILES="$(4)" THREADS=$(MUTANTS_THREADS) \
	  EQUIV_CLOCK=clk EQUIV_REMOVE= EQUIV_TIE_LOW= EQUIV_CONSTANTS= EQUIV_RESET= \
	  MUTANT_NETLIST=$(MUTANTS_DIR)/$(1)/synth/$(2).v MUTANT_WORK=$(MUTANTS_DIR)/$(1)/work_own MUTANT_STAGES=$(MUTANTS_DIR)/$(1)/synth/stages
	@echo "mutants: proving the netlist of $(2) with mutant $(1) against the design's RTL from reset"
	$(MUTANTS_MAKE) mutant-equiv-run TOP=$(2) RTL_FILES="$(3)" THREADS=$(MUTANTS_THREADS) \
	  EQUIV_CLOCK=clk EQUIV_REMOVE= EQUIV_TIE_LOW= EQUIV_CONSTANTS= EQUIV_RESET="$(5)" \
	  MUTANT_NETLIST=$(MUTANTS_DIR)/$(1)/synth/$(2).v MUTANT_WORK=$(MUTANTS_DIR)/$(1)/work MUTANT_STAGES=$(MUTANTS_DIR)/$(1)/synth/stages
	@echo "mutants: mutant $(1) shows nothing at the ports of $(2)"
endef

mutant-unit-proof:
	$(call mutant_proof,$(MUTANT_NAME),$(MUTANT_TOP),$(MUTANT_DESIGN_FILES),$(MUTANT_FILES),$(MUTANT_RESET))

# The same proof on a bad input must end in a counterexample against the design's side
# $(call mutant_bad_proof,NAME,TOP,DESIGN_FILES,MUTANT_FILES,RESET)
define mutant_bad_proof
	@mkdir -p $(MUTANTS_DIR)/$(1)
	@echo "mutants: proving the bad input $(1), which must fail"
	@$(MUTANTS_MAKE) mutant-unit-proof MUTANT_NAME=$(1) MUTANT_TOP=$(2) MUTANT_DESIGN_FILES="$(3)" \
	  MUTANT_FILES="$(4)" MUTANT_RESET="$(5)" > $(MUTANTS_DIR)/$(1)/proof.log 2>&1 || true
	@grep "^equiv: " $(MUTANTS_DIR)/$(1)/proof.log || true
	@grep -q "^mutants: proving the netlist of $(2) with mutant $(1) against the design's RTL" $(MUTANTS_DIR)/$(1)/proof.log \
	  || { tail -20 $(MUTANTS_DIR)/$(1)/proof.log; echo "mutants: the bad input $(1) did not reach the proof against the design"; exit 1; }
	@grep -qx "equiv: FAIL, not equivalent" $(MUTANTS_DIR)/$(1)/proof.log \
	  || { tail -20 $(MUTANTS_DIR)/$(1)/proof.log; echo "mutants: the proof of the bad input $(1) did not end in a counterexample"; exit 1; }
	@grep -m1 "Found difference" $(MUTANTS_DIR)/$(1)/work/run.log || true
	@echo "mutants: the bad input $(1) differs from the design, as it must"
endef

# Mutant 8: wipe_set cleared in a cycle without a sample pair. The wrapper shows wipe_set only
# where the correlator array reads it.
MUTANT_WIPE_SET_SED := -e "/^      wipe_search_last <= pair_search_last;$$/{n;s/^    end$$/    end else begin\n      wipe_set <= 1'b0;\n    end/}"
MUTANT_WIPE_SET_RTL := $(MUTANTS_DIR)/wipe_set/rtl/acq_wipeoff.sv
MUTANT_WIPE_SET_WRAPPER := tb/mutants/acq_wipeoff_read.sv

.PHONY: mutant-wipe-set mutant-wipe-set-bad
mutant-wipe-set: $(VIEWS_DIR)/.done
	$(call mutant_copy,rtl/acq_wipeoff.sv,$(MUTANT_WIPE_SET_RTL),$(MUTANT_WIPE_SET_SED))
	$(call mutant_proof,wipe_set,acq_wipeoff_read,rtl/acq_wipeoff.sv $(MUTANT_WIPE_SET_WRAPPER),$(MUTANT_WIPE_SET_RTL) $(MUTANT_WIPE_SET_WRAPPER),rst_n: 0)

# Bad input: the same mutant with the wrapper's gate taken off, so that the raw wipe_set is shown
MUTANT_UNGATED_SED := -e "s/^  assign wipe_set_read = wipe_valid & wipe_last & wipe_set;$$/  assign wipe_set_read = wipe_set;/"
MUTANT_UNGATED_WRAPPER := $(MUTANTS_DIR)/wipe_set_ungated/rtl/acq_wipeoff_read.sv
mutant-wipe-set-bad: $(VIEWS_DIR)/.done
	$(call mutant_copy,rtl/acq_wipeoff.sv,$(MUTANT_WIPE_SET_RTL),$(MUTANT_WIPE_SET_SED))
	$(call mutant_copy,$(MUTANT_WIPE_SET_WRAPPER),$(MUTANT_UNGATED_WRAPPER),$(MUTANT_UNGATED_SED))
	$(call mutant_bad_proof,wipe_set_ungated,acq_wipeoff_read,rtl/acq_wipeoff.sv $(MUTANT_UNGATED_WRAPPER),$(MUTANT_WIPE_SET_RTL) $(MUTANT_UNGATED_WRAPPER),rst_n: 0)

# Mutant 103: link_ready without reset. It leaves the reset block and loads in_ready at every
# edge, reset or not. Deleting only its reset value would instead leave rst_n as the register's
# enable. That form differs only where the reset ends at a clock edge, which this proof allows
# and the reset synchronizer rules out.
MUTANT_LINK_READY_SED := -e "/^      link_ready <= 1'b0;$$/d" -e "/^      link_ready <= in_ready;$$/d" \
	-e "s/^    link_data <= in_data;$$/    link_data  <= in_data;\n    link_ready <= in_ready;/"
MUTANT_LINK_READY_RTL := $(MUTANTS_DIR)/link_ready/rtl/acq_stream_port.sv

.PHONY: mutant-link-ready mutant-link-ready-bad
mutant-link-ready: $(VIEWS_DIR)/.done
	$(call mutant_copy,rtl/acq_stream_port.sv,$(MUTANT_LINK_READY_RTL),$(MUTANT_LINK_READY_SED))
	$(call mutant_proof,link_ready,acq_stream_port,rtl/acq_stream_port.sv,$(MUTANT_LINK_READY_RTL),rst_n: 0)

# Bad input: link_valid taken out of the reset as well, so that a stale word can be taken after
# reset
MUTANT_LINK_BOTH_SED := -e "/^      link_\(valid\|ready\) <= \(1'b0\|in_valid\|in_ready\);$$/d" \
	-e "s/^    link_data <= in_data;$$/    link_data  <= in_data;\n    link_valid <= in_valid;\n    link_ready <= in_ready;/"
MUTANT_LINK_BOTH_RTL := $(MUTANTS_DIR)/link_both/rtl/acq_stream_port.sv
mutant-link-ready-bad: $(VIEWS_DIR)/.done
	$(call mutant_copy,rtl/acq_stream_port.sv,$(MUTANT_LINK_BOTH_RTL),$(MUTANT_LINK_BOTH_SED))
	$(call mutant_bad_proof,link_both,acq_stream_port,rtl/acq_stream_port.sv,$(MUTANT_LINK_BOTH_RTL),rst_n: 0)

# Mutant 2: bit 2 of sweep_delay inverted wherever it is read. The scheduler testbench compares
# the scheduler's ports with the model every cycle and must miss on every trace.
MUTANT_SWEEP_SED := -e "s/\(<= \)sweep_delay \([!=-]\)/\1(sweep_delay ^ 3'b100) \2/"
MUTANT_SWEEP_DIR := $(MUTANTS_DIR)/sweep_delay
MUTANT_SWEEP_RTL := $(MUTANT_SWEEP_DIR)/rtl/acq_bank_sched.sv

.PHONY: mutant-sweep-delay
mutant-sweep-delay:
	test -n "$(TB_TRACES)"
	$(call mutant_copy,rtl/acq_bank_sched.sv,$(MUTANT_SWEEP_RTL),$(MUTANT_SWEEP_SED))
	test $$(diff rtl/acq_bank_sched.sv $(MUTANT_SWEEP_RTL) | grep -c '^>') -eq 3
	@echo "mutants: scheduler testbench on mutant sweep_delay, $(words $(TB_TRACES)) traces"
	@$(MUTANTS_MAKE) mutant-sched-run > $(MUTANT_SWEEP_DIR)/sched.log 2>&1 || true
	@grep "^== .* in [0-9]* s" $(MUTANT_SWEEP_DIR)/sched.log || true
	@missed=$$(for run in $(TB_TRACES); do grep -l "^BENCH FAIL" $(MUTANT_SWEEP_DIR)/sched/$$run.log; done | wc -l); \
	  if [ "$$missed" -ne $(words $(TB_TRACES)) ]; then \
	    echo "mutants: the scheduler testbench missed on $$missed of $(words $(TB_TRACES)) traces with mutant sweep_delay"; exit 1; fi
	@echo "mutants: the scheduler testbench catches mutant sweep_delay on every trace"

mutant-sched-run:
	@mkdir -p $(MUTANT_SWEEP_DIR)/sched
	$(call tb_run_all,$(MUTANT_SWEEP_DIR)/sched,$(TB_TRACES),$(call sim_run,$(MUTANT_SWEEP_DIR)/sched/cache,acq_bank_sched_tb,$(TB_THREADS)) $(patsubst rtl/acq_bank_sched.sv,$(MUTANT_SWEEP_RTL),$(TB_SCHED_FILES)) +trace=$$run +period_ns=$(TB_PERIOD_NS))

# Mutant win_count: set 0's window count in the winning set's rule cut to 7 bits, so that it wraps
# from 128 to 0 when N = 255. Case saturate_max ties the first peaks at 65,535, so the mutant must
# give set 0 in the result's status 0 and nothing else. A run that stops early, misses elsewhere or
# fails the order check is not taken as caught.
MUTANT_WIN_COUNT_SED := -e "s/^  logic \[7:0\]  set0_count;$$/  logic [6:0]  set0_count;/"
MUTANT_WIN_COUNT_DIR := $(MUTANTS_DIR)/win_count
MUTANT_WIN_COUNT_BASE := $(WIN_BUILD)/a0/rtl/acq_dump.sv
MUTANT_WIN_COUNT_RTL := $(MUTANT_WIN_COUNT_DIR)/rtl/acq_dump.sv
MUTANT_WIN_COUNT_MISS := (packet 0 word 5): got 00ff0000, expected 40ff0000

.PHONY: mutant-win-count
mutant-win-count: $(TB_TOP_FILES)
	$(call mutant_copy,$(MUTANT_WIN_COUNT_BASE),$(MUTANT_WIN_COUNT_RTL),$(MUTANT_WIN_COUNT_SED))
	test $$(diff $(MUTANT_WIN_COUNT_BASE) $(MUTANT_WIN_COUNT_RTL) | grep -c '^>') -eq 1
	@echo "mutants: case saturate_max on mutant win_count"
	@log=$(MUTANT_WIN_COUNT_DIR)/sim.log; \
	$(call sim_run,$(MUTANT_WIN_COUNT_DIR)/cache,chinaberry_acq_tb,$(TB_THREADS)) \
	  $(patsubst $(MUTANT_WIN_COUNT_BASE),$(MUTANT_WIN_COUNT_RTL),$(TB_TOP_FILES)) \
	  +test=saturate_max +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep '^MISS' $$log || true; \
	if [ $$status -ne 0 ] && grep -q '^cycle [0-9]*: end of run$$' $$log && grep -qx '1 misses' $$log \
	    && grep -qx 'BENCH FAIL' $$log && ! grep -q '^ORDER FAIL' $$log \
	    && grep -qF '$(MUTANT_WIN_COUNT_MISS)' $$log; then \
	  echo "mutants: case saturate_max catches mutant win_count on the winning set"; \
	else \
	  tail -n 20 $$log; \
	  echo "mutants: case saturate_max did not fail on the winning set alone (exit $$status, log $$log)"; exit 1; \
	fi

# Mutant 102: in the speed grade's rotator, a bank's copy of the spare entry takes the head's
# state when no product is valid. The rotator testbench compares the speed grade's rotator with
# B1's every cycle from random stimulus and must miss on every seed. The seeds are pinned so that
# runs repeat.
MUTANT_SKID_DIR := $(MUTANTS_DIR)/skid_copy
MUTANT_SKID_SEEDS := 1 2 3
MUTANT_SKID_CYCLES := 40000
MUTANT_SKID_REF := $(MUTANT_SKID_DIR)/ref/acq_rotator_ref.sv

# Rename B1's rotator, so that it can run beside the speed grade's
$(MUTANT_SKID_REF): $(B1_RTL_DIR)/.done
	@mkdir -p $(dir $@)
	sed -e "s/^module acq_rotator #($$/module acq_rotator_ref #(/" $(B1_RTL_DIR)/acq_rotator.sv > $@
	grep -q "^module acq_rotator_ref #($$" $@

.PHONY: mutant-rotator-clean mutant-rotator-run mutant-skid-copy mutant-skid-copy-bad
mutant-rotator-clean: $(FAST_RTL_DIR)/.done $(MUTANT_SKID_REF)
	@echo "mutants: rotator testbench on the speed grade's rotator, seeds $(MUTANT_SKID_SEEDS)"
	@$(MUTANTS_MAKE) mutant-rotator-run ROTATOR_RUN_DIR=$(MUTANT_SKID_DIR)/clean \
	  ROTATOR_FILES="$(FAST_RTL_DIR)/acq_prefix_add.sv $(FAST_RTL_DIR)/acq_rotator.sv"
	@echo "mutants: the speed grade's rotator matches B1's on every seed"

mutant-rotator-run:
	@mkdir -p $(ROTATOR_RUN_DIR)
	$(call tb_run_all,$(ROTATOR_RUN_DIR),$(MUTANT_SKID_SEEDS),$(call sim_run,$(ROTATOR_RUN_DIR)/cache,acq_rotator_tb,$(TB_THREADS)) $(ROTATOR_FILES) $(MUTANT_SKID_REF) tb/acq_rotator_tb.sv +seed=$$run +cycles=$(MUTANT_SKID_CYCLES) +period_ns=$(FAST_PERIOD_NS))

# Run the rotator testbench on a changed copy of the speed grade's rotator. Each seed must end
# in a mismatch and BENCH FAIL, so that a copy that does not build or run is not taken as caught.
# $(call rotator_caught,NAME,ROTATOR_FILE)
define rotator_caught
	@echo "mutants: rotator testbench on $(1), seeds $(MUTANT_SKID_SEEDS)"
	@$(MUTANTS_MAKE) mutant-rotator-run ROTATOR_RUN_DIR=$(MUTANT_SKID_DIR)/$(1)/sim \
	  ROTATOR_FILES="$(FAST_RTL_DIR)/acq_prefix_add.sv $(2)" > $(MUTANT_SKID_DIR)/$(1)/sim.log 2>&1 || true
	@grep "^== .* in [0-9]* s" $(MUTANT_SKID_DIR)/$(1)/sim.log || true
	@caught=0; \
	for seed in $(MUTANT_SKID_SEEDS); do \
	  log=$(MUTANT_SKID_DIR)/$(1)/sim/$$seed.log; \
	  status=$$(cat $$log.status 2>/dev/null || echo none); \
	  if [ "$$status" != none ] && [ "$$status" -ne 0 ] && grep -q "^MISMATCH cycle" $$log && grep -q "^BENCH FAIL" $$log; then \
	    echo "mutants: seed $$seed: $$(grep -m1 '^MISMATCH cycle' $$log)"; caught=$$((caught + 1)); \
	  else \
	    echo "mutants: seed $$seed did not end in a mismatch (exit $$status, log $$log)"; \
	  fi; \
	done; \
	if [ $$caught -ne $(words $(MUTANT_SKID_SEEDS)) ]; then \
	  echo "mutants: the rotator testbench caught $(1) on $$caught of $(words $(MUTANT_SKID_SEEDS)) seeds"; exit 1; fi
	@echo "mutants: the rotator testbench catches $(1) on every seed"
endef

MUTANT_SKID_RTL := $(MUTANT_SKID_DIR)/spare_copy/rtl/acq_rotator.sv
mutant-skid-copy: $(FAST_RTL_DIR)/.done $(MUTANT_SKID_REF)
	$(call mutant_copy,$(FAST_RTL_DIR)/acq_rotator.sv,$(MUTANT_SKID_RTL),-e $(FAST_BAD_SPARE_SED))
	test $$(diff $(FAST_RTL_DIR)/acq_rotator.sv $(MUTANT_SKID_RTL) | grep -c '^>') -eq 2
	$(call rotator_caught,spare_copy,$(MUTANT_SKID_RTL))

# Bad input: the bank copies keep the head full after a grant, a second change in the same state
MUTANT_BANK_TAKE_SED := -e "/^        end else if (acc_take) begin$$/,/^          head_valid_bank\[k\] <= 1'b0;$$/d"
MUTANT_BANK_TAKE_RTL := $(MUTANT_SKID_DIR)/bank_take/rtl/acq_rotator.sv
mutant-skid-copy-bad: $(FAST_RTL_DIR)/.done $(MUTANT_SKID_REF)
	$(call mutant_copy,$(FAST_RTL_DIR)/acq_rotator.sv,$(MUTANT_BANK_TAKE_RTL),$(MUTANT_BANK_TAKE_SED))
	test $$(diff $(FAST_RTL_DIR)/acq_rotator.sv $(MUTANT_BANK_TAKE_RTL) | grep -c '^<') -eq 2
	$(call rotator_caught,bank_take,$(MUTANT_BANK_TAKE_RTL))

# Mutant 103 on the low-power revision's stream port, which gates its queue words: the mutated
# copy is proved equal to B1's stream port from reset, with the gates taken as enables, as the
# revision's own unit proof does. The bad input takes link_valid out of the reset as well.
MUTANT_LP_LINK_DIR := $(MUTANTS_DIR)/link_ready_lp
define mutant_lp_link_copy
	@rm -rf $(MUTANT_LP_LINK_DIR)/$(1) && mkdir -p $(MUTANT_LP_LINK_DIR)/$(1)/rtl
	cp $(LP_RTL_DIR)/acq_clock_gate.sv $(MUTANT_LP_LINK_DIR)/$(1)/rtl/
	sed $(2) $(LP_RTL_DIR)/acq_stream_port.sv > $(MUTANT_LP_LINK_DIR)/$(1)/rtl/acq_stream_port.sv
	! cmp -s $(LP_RTL_DIR)/acq_stream_port.sv $(MUTANT_LP_LINK_DIR)/$(1)/rtl/acq_stream_port.sv
endef

.PHONY: mutant-link-ready-lp mutant-link-ready-lp-bad
mutant-link-ready-lp: $(LP_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call mutant_lp_link_copy,mutant,$(MUTANT_LINK_READY_SED))
	@echo "mutants: proving the low-power stream port with mutant link_ready against B1's from reset"
	@$(MUTANTS_MAKE) lp-unit-proof UNIT=acq_stream_port UNIT_RTL=$(MUTANT_LP_LINK_DIR)/mutant/rtl \
	  UNIT_WORK=$(MUTANT_LP_LINK_DIR)/mutant UNIT_RESET="rst_n: 0" > $(MUTANT_LP_LINK_DIR)/mutant/proof.log 2>&1 \
	  || { tail -20 $(MUTANT_LP_LINK_DIR)/mutant/proof.log; echo "mutants: the low-power link_ready proof did not pass"; exit 1; }
	@grep "^equiv: " $(MUTANT_LP_LINK_DIR)/mutant/proof.log || true
	@grep -qx "equiv: PASS" $(MUTANT_LP_LINK_DIR)/mutant/proof.log \
	  || { tail -20 $(MUTANT_LP_LINK_DIR)/mutant/proof.log; echo "mutants: the low-power link_ready proof did not pass"; exit 1; }
	@echo "mutants: mutant link_ready shows nothing at the low-power stream port's ports"

mutant-link-ready-lp-bad: $(LP_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call mutant_lp_link_copy,bad,$(MUTANT_LINK_BOTH_SED))
	@echo "mutants: proving the bad input link_both on the low-power stream port, which must fail"
	@$(MUTANTS_MAKE) lp-unit-proof UNIT=acq_stream_port UNIT_RTL=$(MUTANT_LP_LINK_DIR)/bad/rtl \
	  UNIT_WORK=$(MUTANT_LP_LINK_DIR)/bad UNIT_RESET="rst_n: 0" > $(MUTANT_LP_LINK_DIR)/bad/proof.log 2>&1 || true
	@grep "^equiv: " $(MUTANT_LP_LINK_DIR)/bad/proof.log || true
	@grep -qx "equiv: FAIL, not equivalent" $(MUTANT_LP_LINK_DIR)/bad/proof.log \
	  || { tail -20 $(MUTANT_LP_LINK_DIR)/bad/proof.log; echo "mutants: the bad input link_both did not end in a counterexample"; exit 1; }
	@echo "mutants: the bad input link_both differs from B1's stream port, as it must"
