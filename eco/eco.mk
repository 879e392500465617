# Revision B1

B1_NAME := $(TOP)-b1
B1_DIR := $(BUILD)/b1
B1_RTL_DIR := $(B1_DIR)/rtl
B1_PATCH := eco/b1_sched.patch
B1_RTL_FILES = $(patsubst rtl/%,$(B1_RTL_DIR)/%,$(RTL_FILES))
B1_CASES := tests/cases/b1
B1_TRACES = $(patsubst $(B1_CASES)/%.trace.hex,%,$(sort $(wildcard $(B1_CASES)/sched_*.trace.hex)))
B1_SIGNOFF_CONFIG := signoff/$(B1_NAME).toml

# The ECO runs at a thread count of its own, so that its routing repeats
B1_THREADS := 4

.PHONY: b1-rtl b1-synth b1 b1-equiv b1-equiv-bad sim-sched-b1 sim-sched-b1-bad sim-b1 cases-b1 cases-b1-check b1-signoff-partial

# Patched copy of the RTL: the patch must apply exactly, without fuzz
$(B1_RTL_DIR)/.done: $(wildcard rtl/*.sv) $(B1_PATCH)
	@echo "b1: copying rtl/ to $(B1_RTL_DIR) and applying $(B1_PATCH)"
	rm -rf $(B1_RTL_DIR)
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_RTL_DIR)
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(B1_DIR) < $(B1_PATCH) \
	  || { echo "b1: $(B1_PATCH) does not apply to rtl/"; rm -rf $(B1_RTL_DIR); exit 1; }
	touch $@
b1-rtl: $(B1_RTL_DIR)/.done

# B1 scheduler traces from the model
cases-b1:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --b1 --out $(B1_CASES)

# The committed traces must equal the generator's
cases-b1-check:
	@rm -rf $(B1_DIR)/cases
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --b1 --out $(B1_DIR)/cases
	diff -r -x '*.rst' $(B1_CASES) $(B1_DIR)/cases
	@echo "b1: the traces in $(B1_CASES) are current"

# Scheduler testbench on the patched scheduler with the B1 traces
B1_SCHED_FILES = $(B1_RTL_DIR)/acq_bank_sched.sv tb/acq_bank_sched_tb.sv
sim-sched-b1: $(B1_RTL_DIR)/.done
	@mkdir -p $(B1_DIR)/tb/sched
	$(call tb_run_all,$(B1_DIR)/tb/sched,$(B1_TRACES),$(call sim_run,$(B1_DIR)/tb/sched/cache,acq_bank_sched_tb,$(TB_THREADS)) $(B1_SCHED_FILES) +trace=$$run +cases=$(B1_CASES) +period_ns=$(TB_PERIOD_NS))

# The same traces must fail on the A0 scheduler, every one of them
sim-sched-b1-bad:
	@mkdir -p $(B1_DIR)/tb/sched_a0
	@passed=""; \
	for run in $(B1_TRACES); do \
	  log=$(B1_DIR)/tb/sched_a0/$$run.log; \
	  echo "== $$run on the A0 scheduler"; \
	  $(call sim_run,$(B1_DIR)/tb/sched_a0/cache,acq_bank_sched_tb,$(TB_THREADS)) rtl/acq_bank_sched.sv tb/acq_bank_sched_tb.sv \
	    +trace=$$run +cases=$(B1_CASES) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  grep -m 3 '^MISS' $$log || true; \
	  if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "== $$run fails on A0, as it must: $$(grep -m 1 'fields missed' $$log)"; \
	  else \
	    echo "== $$run did not fail on A0 (log $$log)"; passed="$$passed $$run"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "traces that A0 passes:$$passed"; exit 1; fi; \
	echo "every B1 trace fails on the A0 scheduler"

# Top testbench on the patched RTL, with A0's runs
B1_TB_TOP_FILES = $(patsubst $(WIN_BUILD)/a0/rtl/%,$(WIN_BUILD)/b1/rtl/%,$(TB_RTL)) tb/chinaberry_acq_tb.sv
sim-b1: $(WIN_BUILD)/b1/rtl/.done
	@mkdir -p $(B1_DIR)/tb/top
	$(call tb_run_all,$(B1_DIR)/tb/top,$(TB_TESTS),$(call sim_run,$(B1_DIR)/tb/top/cache,chinaberry_acq_tb,$(TB_THREADS)) $(B1_TB_TOP_FILES) +test=$$run +period_ns=$(TB_PERIOD_NS))

# Synthesis of the patched RTL, the reference for sign-off's equivalence check
$(B1_DIR)/synth/$(TOP).v: $(B1_RTL_DIR)/.done $(VIEWS_DIR)/.done $(SYNTH_SCRIPT) $(SDC_FILES)
	@echo "b1: synthesis of the patched RTL"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(B1_DIR)/synth SYNTH_THREADS=$(B1_THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" \
	SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(B1_RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC="$(SDC_FUNC)" SDC_HELPER_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(B1_DIR)/synth.log 2>&1 || { tail -40 $(B1_DIR)/synth.log; exit 1; }
b1-synth: $(B1_DIR)/synth/$(TOP).v

# ECO on the routed A0 database
B1_ECO_SETTINGS := $(foreach stage,scan_replace scan_stitch cts detail_place global_route detail_route finish,flow/settings/$(stage).tcl)
$(B1_DIR)/11_finish.odb: $(FLOW_DIR)/11_finish.odb eco/b1_eco.tcl $(B1_ECO_SETTINGS) $(FLOW_COMMON)
	@echo "b1: ECO on $(FLOW_DIR)/11_finish.odb"
	@mkdir -p $(B1_DIR)
	ECO_OUT=$(B1_DIR) FLOW_THREADS=$(B1_THREADS) $(PNR_RUN) eco/b1_eco.tcl > $(B1_DIR)/b1_eco.log 2>&1 \
	  || { tail -40 $(B1_DIR)/b1_eco.log; exit 1; }
	@grep "^eco: " $(B1_DIR)/b1_eco.log || true
	$(PYTHON) flow/check_log.py $(B1_DIR)/b1_eco.log $(STOP_LIST)

$(B1_DIR)/final.gds: $(B1_DIR)/11_finish.odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(B1_DIR)/final.def --tech $(GDS_TECH) \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(FLOW_MACRO_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(TOP) --out $@
b1: $(B1_DIR)/final.gds

# Equivalence of the ECO netlist with the patched RTL. A make of its own takes the patched
# files, so that no rule of the A0 flow sees them.
b1-equiv: $(B1_DIR)/11_finish.odb $(B1_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory b1-equiv-run RTL_FILES="$(B1_RTL_FILES)" THREADS=$(B1_THREADS)

b1-equiv-run:
	$(call equiv_run,$(B1_DIR)/final.v,$(B1_DIR)/equiv,$(B1_DIR)/synth/stages)

# Bad inputs of the proof, each a copy of the ECO netlist with one gate changed. A proof that runs
# out of search also fails, so the grant case must end in a counterexample to pass.
B1_BAD_DIR := $(B1_DIR)/equiv_bad
B1_BAD_RUN = $(MAKE) --no-print-directory b1-equiv-bad-run RTL_FILES="$(B1_RTL_FILES)" THREADS=$(B1_THREADS)

# Change the starve gate from a21o to o21a, which grants the slot whenever no dump runs
b1-equiv-bad: $(B1_DIR)/11_finish.odb $(B1_DIR)/synth/$(TOP).v
	@mkdir -p $(B1_BAD_DIR)/grant
	sed -e 's/sky130_fd_sc_hd__a21o_2 \\u_bank_sched.b1_starve_gate /sky130_fd_sc_hd__o21a_2 \\u_bank_sched.b1_starve_gate /' \
	  $(B1_DIR)/final.v > $(B1_BAD_DIR)/grant/final.v
	grep -q 'sky130_fd_sc_hd__o21a_2 \\u_bank_sched.b1_starve_gate ' $(B1_BAD_DIR)/grant/final.v
	$(B1_BAD_RUN) BAD_CASE=grant

# Change the saturation gate from a21oi to o21ai, so that a count of four steps to one.
# Its proof has ended with no answer, which shows only that the netlist is not accepted.
b1-equiv-bad-count: $(B1_DIR)/11_finish.odb $(B1_DIR)/synth/$(TOP).v
	@mkdir -p $(B1_BAD_DIR)/count
	sed -e 's/sky130_fd_sc_hd__a21oi_1 \\u_bank_sched.b1_hold2_gate /sky130_fd_sc_hd__o21ai_1 \\u_bank_sched.b1_hold2_gate /' \
	  $(B1_DIR)/final.v > $(B1_BAD_DIR)/count/final.v
	grep -q 'sky130_fd_sc_hd__o21ai_1 \\u_bank_sched.b1_hold2_gate ' $(B1_BAD_DIR)/count/final.v
	$(B1_BAD_RUN) BAD_CASE=count BAD_NO_ANSWER=accept

# Prove one bad netlist and judge its result line
b1-equiv-bad-run:
	@log=$(B1_BAD_DIR)/$(BAD_CASE)/equiv.log; start=$$(date +%s); \
	echo "b1: proving the $(BAD_CASE) netlist against the patched RTL, log $$log"; \
	$(call equiv_run,$(B1_BAD_DIR)/$(BAD_CASE)/final.v,$(B1_BAD_DIR)/$(BAD_CASE)/work,$(B1_DIR)/synth/stages) > $$log 2>&1 || true; \
	echo "b1: the proof of the $(BAD_CASE) netlist took $$(( $$(date +%s) - start )) s"; \
	grep "^equiv: " $$log || true; \
	if grep -qx "equiv: FAIL, not equivalent" $$log; then \
	  echo "b1: the $(BAD_CASE) netlist differs from the patched RTL, as it must"; \
	elif [ "$(BAD_NO_ANSWER)" = accept ] && grep -qx "equiv: FAIL, no answer (exit 2)" $$log; then \
	  echo "b1: the $(BAD_CASE) netlist is not accepted, but the proof ended with no answer, not a counterexample"; \
	else \
	  tail -20 $$log; echo "b1: the proof of the $(BAD_CASE) netlist did not end in a counterexample"; exit 1; \
	fi
.PHONY: b1-equiv-run b1-equiv-bad-count b1-equiv-bad-run

# Sign-off of the ECO's own checks, while the A0 layout is still open
b1-signoff-partial: b1 b1-synth
	$(SIGNOFF) run $(B1_SIGNOFF_CONFIG) --only lock,design,frozen,equiv,slack --out $(B1_DIR)/signoff_partial

# Whole sign-off of revision B1 with the winning set's rule, after A0's
b1-signoff: b1-rtl
	$(MAKE) --no-print-directory win-b1
	$(SIGNOFF) run $(B1_SIGNOFF_CONFIG)
.PHONY: b1-signoff

# Clock insertion and skew of the B1 database without the winning set's rule
b1-clock-report: $(B1_DIR)/11_finish.odb
	@for corner in $(CLOCK_CORNERS); do \
	  $(RCX_RULES_OF); \
	  CLOCK_CORNER=$$corner CLOCK_STAGE=11_finish CLOCK_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib FLOW_OUT=$(B1_DIR) \
	  $(PNR_RUN) flow/clock_report.tcl > $(B1_DIR)/clock_11_finish_$$corner.log 2>&1 \
	    || { tail -20 $(B1_DIR)/clock_11_finish_$$corner.log; exit 1; }; \
	  grep "^clock:" $(B1_DIR)/clock_11_finish_$$corner.log; \
	done
	$(PYTHON) flow/check_clock.py --max-insertion 3.5 --max-skew 0.6 $(foreach corner,$(CLOCK_CORNERS),$(B1_DIR)/clock_11_finish_$(corner).rpt)

# The own checks on B1's database with the winning set's rule
b1-own: win-b1
	$(WIN_b1_MAKE) own-checks
.PHONY: b1-clock-report b1-own

# Hand-off views of B1, written by A0's script and named for the same top, whose pins and outline
# the ECO leaves as they are
B1_HANDOFF_DIR := $(B1_DIR)/handoff
$(B1_HANDOFF_DIR)/.done: $(B1_DIR)/11_finish.odb $(B1_DIR)/final.gds flow/handoff.tcl $(SDC_FILES)
	$(call handoff_views,$(B1_DIR)/11_finish.odb,$(B1_DIR)/final.gds,$(B1_HANDOFF_DIR))
	touch $@

$(B1_HANDOFF_DIR)/manifest.txt: $(B1_HANDOFF_DIR)/.done flow/check_views.py
	@rm -f $@
	$(call views_check,$(B1_HANDOFF_DIR),$(B1_DIR)/final.def,$(B1_DIR)/final.v)
	$(call views_manifest,$(B1_HANDOFF_DIR),B1,$(B1_DIR)/11_finish.odb,$(B1_DIR)/final.gds)
b1-handoff: $(B1_HANDOFF_DIR)/manifest.txt

b1-handoff-check: $(B1_HANDOFF_DIR)/.done
	$(call views_check,$(B1_HANDOFF_DIR),$(B1_DIR)/final.def,$(B1_DIR)/final.v)
.PHONY: b1-handoff b1-handoff-check

# Worst paths of B1 from its sign-off reports and its routed database, which are only read
b1-paths-report:
	$(call paths_report,$(B1_DIR)/11_finish.odb,$(B1_DIR)/final.def,$(or $(SIGNOFF_OUT),$(BUILD)/signoff/$(B1_NAME)),B1,$(or $(PATHS_OUT),$(B1_DIR)))
.PHONY: b1-paths-report
