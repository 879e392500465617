# Testbench targets

TB_BUILD := $(BUILD)/tb
TB_PERIOD_NS := 12.218
TB_THREADS := 2

TB_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
          $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
          $(sort $(wildcard tb/models/*.v))
TB_TOP_FILES := $(TB_RTL) tb/chinaberry_acq_tb.sv
TB_SCHED_FILES := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) rtl/acq_bank_sched.sv tb/acq_bank_sched_tb.sv

TB_TESTS := workload backpressure reset_before,reset_after,reset_payload,reset_pulse \
            abort,config_first,abort_queue stream_stop,b2b,wait_result short_windows \
            saturate,coherent_limits headers,held_result,held_abort doppler,code_doppler prns interrupts
TB_TRACES = $(patsubst tests/cases/%.trace.hex,%,$(sort $(wildcard tests/cases/sched_*.trace.hex)))

TB_VERILATOR_FLAGS := --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal

# Run one command a run, print its output as it goes, and list the runs that missed.
# A run passes when it exits 0 and its last line is BENCH PASS. Closing lines that start
# with "- " are the simulator's own report and are skipped.
define tb_run_all
	@failed=""; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  echo "== $$run"; \
	  start=$$(date +%s); \
	  { $(3) 2>&1; echo $$? > $$log.status; } | tee $$log; \
	  status=$$(cat $$log.status); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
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
