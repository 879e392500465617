# Testbench targets

TB_BUILD := $(BUILD)/tb
TB_PERIOD_NS := 12.218
TB_THREADS := 2

TB_BASE_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               $(sort $(wildcard tb/models/*.v))

# The benches run A0 with the winning set's rule, a patched copy of rtl/
TB_RTL := $(patsubst rtl/%,$(WIN_BUILD)/a0/rtl/%,$(TB_BASE_RTL))
$(filter $(WIN_BUILD)/%,$(TB_RTL)): $(WIN_BUILD)/a0/rtl/.done ;
# Checks bound into the design: the scheduler's input order and the winning set's operands
TB_BOUND_CHECKS := tb/acq_order_check.sv tb/acq_win_check.sv
TB_TOP_FILES := $(TB_RTL) tb/chinaberry_acq_tb.sv $(TB_BOUND_CHECKS)
TB_SCHED_FILES := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) rtl/acq_bank_sched.sv tb/acq_bank_sched_tb.sv

TB_TESTS := workload backpressure reset_before,reset_after,reset_payload,reset_pulse \
            abort,config_first,abort_queue stream_stop,b2b,wait_result short_windows \
            saturate,coherent_limits,bit_edges,saturate_max headers,held_result,held_abort doppler,code_doppler prns interrupts
TB_TRACES = $(patsubst tests/cases/%.trace.hex,%,$(sort $(wildcard tests/cases/sched_*.trace.hex)))

TB_VERILATOR_FLAGS := --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal

# Run one command a run, print its output as it goes, and list the runs that missed.
# A run passes when it exits 0 and its last line is BENCH PASS. Closing lines that start
# with "- " are the simulator's own report and are skipped, as is the order check's summary,
# which its final block prints after the bench ends, and the win check's. A run of a target that
# sets TB_ORDER_CHECKED must also show both summaries as passed, so that a run without the checks
# fails.
define tb_run_all
	@failed=""; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  echo "== $$run"; \
	  start=$$(date +%s); \
	  { $(3) 2>&1; echo $$? > $$log.status; } | tee $$log; \
	  status=$$(cat $$log.status); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- \|^order check: \|^win check: ' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q '^BENCH FAIL\|^ORDER FAIL\|^WIN FAIL' $$log \
	    $(if $(TB_ORDER_CHECKED),&& grep -q '^order check: passed' $$log && grep -q '^win check: passed' $$log); then \
	    echo "== $$run passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "== $$run FAILED in $$(( $$(date +%s) - start )) s (exit $$status, log $$log)"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi; \
	echo "all runs passed"
endef

.PHONY: sim sim-verilator sim-sched sim-sched-verilator

# Top testbench in the simulator
sim: $(TB_TOP_FILES)
	@mkdir -p $(TB_BUILD)/sim
	$(call tb_run_all,$(TB_BUILD)/sim,$(TB_TESTS),$(call sim_run,$(TB_BUILD)/sim/cache,chinaberry_acq_tb,$(TB_THREADS)) $(TB_TOP_FILES) +test=$$run +period_ns=$(TB_PERIOD_NS))

# Top testbench in Verilator, built and run as sign-off does
$(TB_BUILD)/verilator/top/chinaberry_acq_tb: $(TB_TOP_FILES)
	@mkdir -p $(TB_BUILD)/verilator/top
	@echo "building the top testbench"
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module chinaberry_acq_tb -Mdir $(TB_BUILD)/verilator/top \
	  -o chinaberry_acq_tb $(TB_TOP_FILES) > $(TB_BUILD)/verilator/top/build.log 2>&1 \
	  || (tail -n 40 $(TB_BUILD)/verilator/top/build.log; exit 1)

sim-verilator: $(TB_BUILD)/verilator/top/chinaberry_acq_tb
	$(call tb_run_all,$(TB_BUILD)/verilator/top,$(TB_TESTS),$< +test=$$run +period_ns=$(TB_PERIOD_NS))

# Order check on the top-bench runs of every level
# The levels' file lists are kept in their own make files, so the check joins them here, for
# these targets only. Each of these runs must show the check's summary as passed.
TB_ORDER_TARGETS := sim sim-verilator sim-b1 fast-sim lp-sim m1-sim m1-sim-verilator
$(TB_ORDER_TARGETS): TB_ORDER_CHECKED := 1
sim-b1: B1_TB_TOP_FILES += $(TB_BOUND_CHECKS)
fast-sim: FAST_TB_RTL += $(TB_BOUND_CHECKS)
lp-sim: LP_TB_TOP_FILES += $(TB_BOUND_CHECKS)

# The order check must fail on a rotator copy that never sets acc_win_first
TB_ORDER_BAD_DIR := $(TB_BUILD)/order_bad
TB_ORDER_BAD_SED := s/^  assign acc_win_first = head_tag.win_first;$$/  assign acc_win_first = 1'b0;/
TB_ORDER_BAD_MISS := A3: millisecond starts with win_first 0 while a window is not open
order-check-bad: $(TB_TOP_FILES)
	@rm -rf $(TB_ORDER_BAD_DIR) && mkdir -p $(TB_ORDER_BAD_DIR)/rtl
	cp $(WIN_BUILD)/a0/rtl/*.sv $(TB_ORDER_BAD_DIR)/rtl/
	sed -i -e "$(TB_ORDER_BAD_SED)" $(TB_ORDER_BAD_DIR)/rtl/acq_rotator.sv
	! cmp -s $(WIN_BUILD)/a0/rtl/acq_rotator.sv $(TB_ORDER_BAD_DIR)/rtl/acq_rotator.sv
	@echo "order check: running workload on a rotator without win_first"
	@if $(call sim_run,$(TB_ORDER_BAD_DIR)/cache,chinaberry_acq_tb,$(TB_THREADS)) \
	    $(patsubst $(WIN_BUILD)/a0/rtl/%,$(TB_ORDER_BAD_DIR)/rtl/%,$(TB_TOP_FILES)) \
	    +test=workload +period_ns=$(TB_PERIOD_NS) > $(TB_ORDER_BAD_DIR)/run.log 2>&1; then \
	  echo "order check: the workload passed on a rotator without win_first"; exit 1; fi
	@grep -m 1 -F "$(TB_ORDER_BAD_MISS)" $(TB_ORDER_BAD_DIR)/run.log \
	  || { tail -n 20 $(TB_ORDER_BAD_DIR)/run.log; echo "order check: the bad run failed for another reason"; exit 1; }
	@echo "order check: fails on a rotator without win_first, as it must"

.PHONY: order-check-bad

# The win check must fail when one operand changes at the edge before a load: its bad input binds
# peak0 to result_pending, which rises one cycle before every normal load
TB_WIN_CHECK_BAD_DIR := $(TB_BUILD)/win_check_bad
TB_WIN_CHECK_BAD_SED := s/^  \.peak0          (peaks\[0\]\[0\]\.power),$$/  .peak0          ({15'd0, result_pending}),/
win-check-bad: $(TB_TOP_FILES)
	@rm -rf $(TB_WIN_CHECK_BAD_DIR) && mkdir -p $(TB_WIN_CHECK_BAD_DIR)
	sed -e "$(TB_WIN_CHECK_BAD_SED)" tb/acq_win_check.sv > $(TB_WIN_CHECK_BAD_DIR)/acq_win_check.sv
	! cmp -s tb/acq_win_check.sv $(TB_WIN_CHECK_BAD_DIR)/acq_win_check.sv
	@echo "win check: running workload with peak0 bound to result_pending"
	@if $(call sim_run,$(TB_WIN_CHECK_BAD_DIR)/cache,chinaberry_acq_tb,$(TB_THREADS)) \
	    $(patsubst tb/acq_win_check.sv,$(TB_WIN_CHECK_BAD_DIR)/acq_win_check.sv,$(TB_TOP_FILES)) \
	    +test=workload +period_ns=$(TB_PERIOD_NS) > $(TB_WIN_CHECK_BAD_DIR)/run.log 2>&1; then \
	  echo "win check: the workload passed with peak0 bound to result_pending"; exit 1; fi
	@grep -m 1 "^WIN FAIL .*operands changed before the load: peak0 1 was 0" $(TB_WIN_CHECK_BAD_DIR)/run.log \
	  || { tail -n 20 $(TB_WIN_CHECK_BAD_DIR)/run.log; echo "win check: the bad run failed for another reason"; exit 1; }
	@echo "win check: fails when an operand changes before a load, as it must"

.PHONY: win-check-bad

# The winner rule's cases must fail on the RTL before the rule, each on the winning set and its
# peaks. TB_WIN_BAD_RTL names the files that they run on.
TB_WIN_BAD_DIR := $(TB_BUILD)/win_bad
TB_WIN_BAD_TESTS := bit_edges saturate
TB_WIN_BAD_RTL ?= $(TB_BASE_RTL)
TB_WIN_BAD_SET := (packet 0 word 5): got 00030000, expected 40030000
TB_WIN_BAD_PEAK := (packet 0 word 1): got
sim-win-bad: $(TB_WIN_BAD_RTL) tb/chinaberry_acq_tb.sv
	@mkdir -p $(TB_WIN_BAD_DIR)
	@passed=""; \
	for run in $(TB_WIN_BAD_TESTS); do \
	  log=$(TB_WIN_BAD_DIR)/$$run.log; \
	  echo "== $$run on the RTL before the winner rule"; \
	  $(call sim_run,$(TB_WIN_BAD_DIR)/cache,chinaberry_acq_tb,$(TB_THREADS)) $(TB_WIN_BAD_RTL) tb/chinaberry_acq_tb.sv \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  grep -m 5 '^MISS' $$log || true; \
	  if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log \
	    && grep -qF '$(TB_WIN_BAD_SET)' $$log && grep -qF '$(TB_WIN_BAD_PEAK)' $$log; then \
	    echo "== $$run fails on the winning set and its peaks, as it must"; \
	  else \
	    echo "== $$run did not fail on the winning set and its peaks (log $$log)"; passed="$$passed $$run"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "cases not failed as they must be:$$passed"; exit 1; fi; \
	echo "every case of the winner rule fails on the RTL before it"

.PHONY: sim-win-bad

# Scheduler unit testbench, one run a trace
sim-sched: $(TB_SCHED_FILES)
	@mkdir -p $(TB_BUILD)/sched
	$(call tb_run_all,$(TB_BUILD)/sched,$(TB_TRACES),$(call sim_run,$(TB_BUILD)/sched/cache,acq_bank_sched_tb,$(TB_THREADS)) $(TB_SCHED_FILES) +trace=$$run +period_ns=$(TB_PERIOD_NS))

$(TB_BUILD)/verilator/sched/acq_bank_sched_tb: $(TB_SCHED_FILES)
	@mkdir -p $(TB_BUILD)/verilator/sched
	@echo "building the scheduler testbench"
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module acq_bank_sched_tb -Mdir $(TB_BUILD)/verilator/sched \
	  -o acq_bank_sched_tb $(TB_SCHED_FILES) > $(TB_BUILD)/verilator/sched/build.log 2>&1 \
	  || (tail -n 40 $(TB_BUILD)/verilator/sched/build.log; exit 1)

sim-sched-verilator: $(TB_BUILD)/verilator/sched/acq_bank_sched_tb
	$(call tb_run_all,$(TB_BUILD)/verilator/sched,$(TB_TRACES),$< +trace=$$run +period_ns=$(TB_PERIOD_NS))
