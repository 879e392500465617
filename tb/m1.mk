# Benches of revision M1

M1_TB_RTL = $(sort $(wildcard $(M1_RTL_DIR)/*.sv)) $(sort $(wildcard tb/models/*.v))
M1_TB_TOP = $(M1_DIR)/tb_top
M1_TESTS ?= $(TB_TESTS) late_windows late_gaps

# Top testbench on M1's RTL, with status 0 bits 29:24 checked by the late field rule
m1-sim: $(M1_RTL_DIR)/.done
	@mkdir -p $(M1_TB_TOP)
	$(call tb_run_all,$(M1_TB_TOP),$(M1_TESTS),$(call sim_run,$(M1_TB_TOP)/cache,chinaberry_acq_tb,$(TB_THREADS)) $(M1_TB_RTL) tb/chinaberry_acq_tb.sv $(TB_BOUND_CHECKS) +test=$$run +period_ns=$(FAST_PERIOD_NS) +late_field)

# The same bench in Verilator, built as sign-off builds it
$(M1_DIR)/tb_verilator/chinaberry_acq_tb: $(M1_RTL_DIR)/.done tb/chinaberry_acq_tb.sv $(TB_BOUND_CHECKS)
	@mkdir -p $(M1_DIR)/tb_verilator
	@echo "m1: building the top testbench in Verilator"
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module chinaberry_acq_tb -Mdir $(M1_DIR)/tb_verilator \
	  -o chinaberry_acq_tb $(M1_TB_RTL) tb/chinaberry_acq_tb.sv $(TB_BOUND_CHECKS) > $(M1_DIR)/tb_verilator/build.log 2>&1 \
	  || (tail -n 40 $(M1_DIR)/tb_verilator/build.log; exit 1)

m1-sim-verilator: $(M1_DIR)/tb_verilator/chinaberry_acq_tb
	$(call tb_run_all,$(M1_DIR)/tb_verilator,$(M1_TESTS),$< +test=$$run +period_ns=$(FAST_PERIOD_NS) +late_field)

# The rule must fail twice on short_windows: M1's count against the expected zeros without the
# switch, and the speed grade's zeros against the rule with it. A bad run passes only when the
# bench reports BENCH FAIL and shows the miss that the input must cause.
# $(call m1_bad_run,FOLDER,LOG,COMMAND,MISS)
define m1_bad_run
	@mkdir -p $(1)
	@echo "m1: bad input $(2)"
	@$(3) > $(1)/$(2).log 2>&1; echo "m1: the bench exited with $$? on the bad input $(2)"
	@grep -q "^BENCH FAIL" $(1)/$(2).log \
	  || { tail -n 20 $(1)/$(2).log; echo "m1: the bench did not end with BENCH FAIL on the bad input $(2)"; exit 1; }
	@grep -m 1 -F "$(4)" $(1)/$(2).log \
	  || { tail -n 20 $(1)/$(2).log; echo "m1: the bad input $(2) failed for another reason"; exit 1; }
	@echo "m1: the bench fails on the bad input $(2), as it must"
endef

FAST_TB_FILES = $(sort $(wildcard $(M1_BASE_RTL_DIR)/*.sv)) $(sort $(wildcard tb/models/*.v))
M1_BAD_DIR := $(M1_DIR)/tb_bad
M1_BAD_ZEROS := result word 5 (packet 0 word 5): got 3f780000, expected 00780000
M1_BAD_RULE := (packet 0 status 0): late count 0, rule 63 to 63
m1-sim-bad: $(M1_RTL_DIR)/.done $(M1_BASE_RTL_DIR)/.done
	$(call m1_bad_run,$(M1_BAD_DIR)/m1,without_switch,$(call sim_run,$(M1_BAD_DIR)/m1/cache,chinaberry_acq_tb,$(TB_THREADS)) $(M1_TB_RTL) tb/chinaberry_acq_tb.sv +test=short_windows +period_ns=$(FAST_PERIOD_NS),$(M1_BAD_ZEROS))
	$(call m1_bad_run,$(M1_BAD_DIR)/fast,with_switch,$(call sim_run,$(M1_BAD_DIR)/fast/cache,chinaberry_acq_tb,$(TB_THREADS)) $(FAST_TB_FILES) tb/chinaberry_acq_tb.sv +test=short_windows +period_ns=$(FAST_PERIOD_NS) +late_field,$(M1_BAD_RULE))
	@echo "m1: the late field rule fails on both bad inputs, as it must"
.PHONY: m1-sim m1-sim-verilator m1-sim-bad

# Late count of M1's dump unit, replayed from the landed and dump_done pulses of the scheduler
# traces: every trace with 1 ms windows, those of 2 and 10 ms in which no window may be late, and
# the scripts that end each search with its last window
M1_LATE_DIR := $(M1_DIR)/tb_late
M1_LATE_TRACES ?= sched_w1 sched_abort sched_gaps sched_flood sched_abort_done sched_w2 sched_w10 \
                  sched_early sched_dirty_edge b1/sched_w1 b1/sched_w1_long b1/sched_abort b1/sched_gaps
M1_LATE_FILES ?= $(M1_RTL_DIR)/acq_late_count.sv $(M1_RTL_DIR)/acq_dump.sv
m1-sim-late: $(M1_RTL_DIR)/.done
	@mkdir -p $(M1_LATE_DIR)/b1
	$(call tb_run_all,$(M1_LATE_DIR),$(M1_LATE_TRACES),$(call sim_run,$(M1_LATE_DIR)/cache,acq_dump_late_tb,$(TB_THREADS)) $(M1_LATE_FILES) tb/acq_dump_late_tb.sv +trace=$$run +period_ns=$(FAST_PERIOD_NS))

# The unit bench must fail on a wrong late condition, made by sed in a copy of the dump unit: the
# count takes a dump that starts from idle, so it counts the windows that were on time instead
M1_LATE_BAD_DIR := $(M1_DIR)/tb_late_bad
M1_LATE_BAD_SED := s/^    .dump_pending (dump_pending),$$/    .dump_pending (dump_busy),/
M1_LATE_BAD_MISS := late_windows 1, expected 0 to 0 (0 late windows landed
m1-sim-late-bad: $(M1_RTL_DIR)/.done
	@rm -rf $(M1_LATE_BAD_DIR) && mkdir -p $(M1_LATE_BAD_DIR)/rtl
	cp $(M1_RTL_DIR)/acq_late_count.sv $(M1_RTL_DIR)/acq_dump.sv $(M1_LATE_BAD_DIR)/rtl/
	sed -i -e "$(M1_LATE_BAD_SED)" $(M1_LATE_BAD_DIR)/rtl/acq_dump.sv
	! cmp -s $(M1_RTL_DIR)/acq_dump.sv $(M1_LATE_BAD_DIR)/rtl/acq_dump.sv
	$(call m1_bad_run,$(M1_LATE_BAD_DIR),sched_w1_long,$(call sim_run,$(M1_LATE_BAD_DIR)/cache,acq_dump_late_tb,$(TB_THREADS)) $(M1_LATE_BAD_DIR)/rtl/acq_late_count.sv $(M1_LATE_BAD_DIR)/rtl/acq_dump.sv tb/acq_dump_late_tb.sv +trace=b1/sched_w1_long +period_ns=$(FAST_PERIOD_NS),$(M1_LATE_BAD_MISS))
	@echo "m1: the unit bench fails on a wrong late condition, as it must"
.PHONY: m1-sim-late m1-sim-late-bad
