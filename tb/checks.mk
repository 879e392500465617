# Four-state and scan checks

CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS := 2
CHECKS_PERIOD_NS := 12.218
SHIFT_PERIOD_NS := 50.0
NETLIST ?= $(BUILD)/flow/final.v

CELL_MODEL_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_LIBERTY ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
CHECKS_RTL := $(TB_RTL)
CHECKS_CELLS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v \
                tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

SCAN_CHAINS := 16
SCAN_BROKEN_CHAIN := 5
SCAN_TRACE = $(PYTHON) tb/scan/scan_chains.py --liberty $(CELL_LIBERTY) --chains $(SCAN_CHAINS)

# Run one simulation into a log and judge it by its exit and its verdict line.
# $(call check_run,LOG,pass|fail,COMMAND)
define check_run
	@echo "== $(notdir $(basename $(1))): expected to $(2)"
	@start=$$(date +%s); \
	{ $(3) 2>&1; echo $$? > $(1).status; } | tee $(1); \
	status=$$(cat $(1).status); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$(2)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -qx 'CHECK PASS' $(1) && ! grep -q '^CHECK FAIL' $(1); then \
	    echo "== $(notdir $(basename $(1))) passed in $$seconds s"; \
	  else \
	    echo "== $(notdir $(basename $(1))) FAILED in $$seconds s (exit $$status, log $(1))"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -qx 'CHECK FAIL' $(1) && ! grep -q '^CHECK PASS' $(1); then \
	    echo "== $(notdir $(basename $(1))) failed as expected in $$seconds s"; \
	  else \
	    echo "== $(notdir $(basename $(1))) did NOT fail as expected (exit $$status, log $(1))"; exit 1; \
	  fi; \
	fi
endef

.PHONY: checks xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad scan-sim scan-sim-bad

checks: xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad scan-sim scan-sim-bad

# Check the control registers and ports on the RTL
xcheck: $(CHECKS_RTL) tb/xcheck_tb.sv
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call check_run,$(CHECKS_BUILD)/xcheck/reset_pulse.log,pass,$(call sim_run,$(CHECKS_BUILD)/xcheck/cache,xcheck_tb,$(CHECKS_THREADS)) \
	  $(CHECKS_RTL) tb/xcheck_tb.sv +reset=pulse +period_ns=$(CHECKS_PERIOD_NS))

# Expect the same check to fail without a reset pulse, and with rst_n held unknown
xcheck-bad: $(CHECKS_RTL) tb/xcheck_tb.sv
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call check_run,$(CHECKS_BUILD)/xcheck/reset_skip.log,fail,$(call sim_run,$(CHECKS_BUILD)/xcheck/cache,xcheck_tb,$(CHECKS_THREADS)) \
	  $(CHECKS_RTL) tb/xcheck_tb.sv +reset=skip +cycles=2000 +period_ns=$(CHECKS_PERIOD_NS))
	$(call check_run,$(CHECKS_BUILD)/xcheck/reset_x.log,fail,$(call sim_run,$(CHECKS_BUILD)/xcheck/cache,xcheck_tb,$(CHECKS_THREADS)) \
	  $(CHECKS_RTL) tb/xcheck_tb.sv +reset=x +cycles=2000 +period_ns=$(CHECKS_PERIOD_NS))

# Check the ports alone on a netlist, with the kit's cell models
xcheck-netlist: tb/xcheck_tb.sv
	@mkdir -p $(CHECKS_BUILD)/xcheck-netlist
	cp $(NETLIST) $(CHECKS_BUILD)/xcheck-netlist/netlist.v
	$(call check_run,$(CHECKS_BUILD)/xcheck-netlist/reset_pulse.log,pass,$(call sim_run,$(CHECKS_BUILD)/xcheck-netlist/cache,xcheck_tb,$(CHECKS_THREADS)) \
	  $(CELL_DEFINES) -DNETLIST $(CHECKS_CELLS) $(CHECKS_BUILD)/xcheck-netlist/netlist.v tb/xcheck_tb.sv \
	  +reset=pulse +period_ns=$(CHECKS_PERIOD_NS))

# Expect the netlist check to fail without a reset pulse
xcheck-netlist-bad: tb/xcheck_tb.sv
	@mkdir -p $(CHECKS_BUILD)/xcheck-netlist
	cp $(NETLIST) $(CHECKS_BUILD)/xcheck-netlist/netlist.v
	$(call check_run,$(CHECKS_BUILD)/xcheck-netlist/reset_skip.log,fail,$(call sim_run,$(CHECKS_BUILD)/xcheck-netlist/cache,xcheck_tb,$(CHECKS_THREADS)) \
	  $(CELL_DEFINES) -DNETLIST $(CHECKS_CELLS) $(CHECKS_BUILD)/xcheck-netlist/netlist.v tb/xcheck_tb.sv \
	  +reset=skip +cycles=2000 +period_ns=$(CHECKS_PERIOD_NS))

# Trace the chains of a copy of the netlist, then shift a pattern through each
scan-sim: tb/scan/scan_chains.py tb/scan/scan_shift_tb.sv
	@mkdir -p $(CHECKS_BUILD)/scan
	rm -f $(CHECKS_BUILD)/scan/chains.hex $(CHECKS_BUILD)/scan/chains.rpt
	cp $(NETLIST) $(CHECKS_BUILD)/scan/netlist.v
	$(SCAN_TRACE) trace $(CHECKS_BUILD)/scan/netlist.v \
	  --hex $(CHECKS_BUILD)/scan/chains.hex --report $(CHECKS_BUILD)/scan/chains.rpt
	$(call check_run,$(CHECKS_BUILD)/scan/shift.log,pass,$(call sim_run,$(CHECKS_BUILD)/scan/cache,scan_shift_tb,$(CHECKS_THREADS)) \
	  $(CELL_DEFINES) $(CHECKS_CELLS) $(CHECKS_BUILD)/scan/netlist.v tb/scan/scan_shift_tb.sv \
	  +chains=$(CHECKS_BUILD)/scan/chains.hex +period_ns=$(SHIFT_PERIOD_NS))

# Skip one flop of one chain in a copy: the trace of the copy and its shift
# against the lengths of the original must both fail.
scan-sim-bad: tb/scan/scan_chains.py tb/scan/scan_shift_tb.sv
	@mkdir -p $(CHECKS_BUILD)/scan-bad
	rm -f $(CHECKS_BUILD)/scan-bad/*.hex $(CHECKS_BUILD)/scan-bad/*.rpt $(CHECKS_BUILD)/scan-bad/broken.v
	cp $(NETLIST) $(CHECKS_BUILD)/scan-bad/netlist.v
	$(SCAN_TRACE) trace $(CHECKS_BUILD)/scan-bad/netlist.v \
	  --hex $(CHECKS_BUILD)/scan-bad/chains.hex --report $(CHECKS_BUILD)/scan-bad/chains.rpt
	$(SCAN_TRACE) break $(CHECKS_BUILD)/scan-bad/netlist.v $(CHECKS_BUILD)/scan-bad/broken.v --chain $(SCAN_BROKEN_CHAIN)
	@echo "== broken_trace: expected to fail"
	@{ $(SCAN_TRACE) trace $(CHECKS_BUILD)/scan-bad/broken.v --hex $(CHECKS_BUILD)/scan-bad/broken.hex \
	  --report $(CHECKS_BUILD)/scan-bad/broken.rpt 2>&1; echo $$? > $(CHECKS_BUILD)/scan-bad/broken_trace.status; } \
	  | tee $(CHECKS_BUILD)/scan-bad/broken_trace.log; \
	if [ $$(cat $(CHECKS_BUILD)/scan-bad/broken_trace.status) -ne 0 ] \
	   && grep -q '^scan: TRACE FAIL' $(CHECKS_BUILD)/scan-bad/broken_trace.log; then \
	  echo "== broken_trace failed as expected"; \
	else \
	  echo "== broken_trace did NOT fail as expected"; exit 1; \
	fi
	$(call check_run,$(CHECKS_BUILD)/scan-bad/broken_shift.log,fail,$(call sim_run,$(CHECKS_BUILD)/scan-bad/cache,scan_shift_tb,$(CHECKS_THREADS)) \
	  $(CELL_DEFINES) $(CHECKS_CELLS) $(CHECKS_BUILD)/scan-bad/broken.v tb/scan/scan_shift_tb.sv \
	  +chains=$(CHECKS_BUILD)/scan-bad/chains.hex +period_ns=$(SHIFT_PERIOD_NS))
