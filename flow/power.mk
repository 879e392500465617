# Power report and enable duty of a level

# Sign-off folder, output folder and the run that made the sign-off figures
POWER_SIGNOFF = $(or $(SIGNOFF_OUT),$(BUILD)/signoff/$(SIGNOFF_NAME))
POWER_DIR = $(or $(POWER_OUT),$(FLOW_DIR))
POWER_RUN ?=
POWER_CLOCK_MHZ ?= 81.84
POWER_OPTIONS ?=
power_run_given = @test -n "$(strip $(POWER_RUN))" || { echo "power: set POWER_RUN to the name of the sign-off run"; exit 1; }

power-report:
	$(power_run_given)
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/power.rpt
	$(PYTHON) flow/power_report.py --instances $(POWER_SIGNOFF)/power/instances.tsv --signoff-report $(POWER_SIGNOFF)/report.json \
	  --config $(SIGNOFF_CONFIG) --netlist $(FLOW_DIR)/final.v --run "$(POWER_RUN)" --out $(POWER_DIR)/power.rpt $(POWER_OPTIONS)
	@cat $(POWER_DIR)/power.rpt

enable-duty:
	$(power_run_given)
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/enable_duty.rpt
	$(PYTHON) flow/enable_duty.py --activity $(POWER_SIGNOFF)/activity/activity.tcl --netlist $(FLOW_DIR)/final.v \
	  --clock-mhz $(POWER_CLOCK_MHZ) --run "$(POWER_RUN)" --out $(POWER_DIR)/enable_duty.rpt $(POWER_OPTIONS)
	@cat $(POWER_DIR)/enable_duty.rpt

# Each bad input is a scratch copy of the sign-off files, on which the target must fail with the
# expected message: $(call power_fault,TARGET,CASE,FILES,SHELL_COMMAND,MESSAGE,MAKE_ARGUMENTS)
BAD_POWER_DIR = $(POWER_DIR)/bad_power
POWER_TAG_power-report := power
POWER_TAG_enable-duty := duty
comma := ,
define power_fault
	@echo "$(POWER_TAG_$(1)): bad input $(2): expecting $(1) to fail"
	@rm -rf $(BAD_POWER_DIR)/$(2)
	@for file in $(3); do \
	  mkdir -p $$(dirname $(BAD_POWER_DIR)/$(2)/signoff/$$file) && cp $(POWER_SIGNOFF)/$$file $(BAD_POWER_DIR)/$(2)/signoff/$$file || exit 1; \
	done
	@cd $(BAD_POWER_DIR)/$(2)/signoff && $(4)
	@if $(MAKE) --no-print-directory $(1) SIGNOFF_OUT=$(BAD_POWER_DIR)/$(2)/signoff POWER_OUT=$(BAD_POWER_DIR)/$(2) POWER_RUN=bad-$(2) $(6) \
	    > $(BAD_POWER_DIR)/$(2)/run.log 2>&1; then \
	  echo "$(POWER_TAG_$(1)): bad input $(2) passed"; exit 1; fi
	@grep -F '$(strip $(5))' $(BAD_POWER_DIR)/$(2)/run.log || { tail -5 $(BAD_POWER_DIR)/$(2)/run.log; \
	  echo "$(POWER_TAG_$(1)): bad input $(2) failed without the expected message"; exit 1; }
	@echo "$(POWER_TAG_$(1)): bad input $(2) fails, as it must"
endef

POWER_FILES := power/instances.tsv report.json

# Cut line 1000 of the table in half, and move or drop a figure of report.json
POWER_BAD_TABLE := awk 'NR == 1000 { $$0 = substr($$0, 1, int(length($$0) / 2)) } { print }'
power_bad_figure = $(PYTHON) -c 'import json; r = json.load(open("report.json")); r["figures"]["$(1)"] += $(2); json.dump(r, open("report.json", "w"))'
power_no_figure = $(PYTHON) -c 'import json; r = json.load(open("report.json")); del r["figures"]["$(1)"]; json.dump(r, open("report.json", "w"))'

# Take the opening parenthesis out of the port buffer's connections
POWER_BAD_NETLIST := sed '/^ sky130_fd_sc_hd__clkbuf_16 clk_port (/s/ (/ /'

power-report-bad:
	$(call power_fault,power-report,truncated,$(POWER_FILES),$(POWER_BAD_TABLE) $(abspath $(POWER_SIGNOFF))/power/instances.tsv > power/instances.tsv,\
	  instances.tsv:1000: line not understood)
	$(call power_fault,power-report,total,$(POWER_FILES),$(call power_bad_figure,power_mw,1),mW is not within 0.01 mW of power_mw)
	$(call power_fault,power-report,sequential,$(POWER_FILES),$(call power_bad_figure,sequential_power_mw,-0.05),mW are not within 0.01 mW of sequential_power_mw)
	$(call power_fault,power-report,no_figure,$(POWER_FILES),$(call power_no_figure,clock_power_mw),report.json has no figure clock_power_mw)
	$(call power_fault,power-report,missing,$(POWER_FILES),rm report.json,report.json is missing)
	$(call power_fault,power-report,netlist,$(POWER_FILES),$(POWER_BAD_NETLIST) $(abspath $(FLOW_DIR))/final.v > final.v,\
	  not understood: sky130_fd_sc_hd__clkbuf_16 clk_port .A(acq_clk),POWER_OPTIONS="--netlist $(BAD_POWER_DIR)/netlist/signoff/final.v")
	$(call power_fault,power-report,no_sink,$(POWER_FILES),true,the clock network from port rst_n reaches no sink,POWER_OPTIONS="--clock-port rst_n")
	$(call power_fault,power-report,no_run,$(POWER_FILES),true,set POWER_RUN to the name of the sign-off run,POWER_RUN=)
	@echo "power: the report fails on every bad input, as it must"

DUTY_FILES := activity/activity.tcl

# One enable flop's DE pin and one clock gate's test enable, as the activity file writes them
DUTY_BAD_PIN := u_bank_sched.coh_addr\[0\]\$$_DFFE_PP_.DE
DUTY_BAD_GATE := u_corr_array.g_group\\\[0\\\].u_acc_gate.u_cell.SCE)

enable-duty-bad:
	$(call power_fault,enable-duty,no_enable,$(DUTY_FILES),grep -vF 'activity($(DUTY_BAD_PIN))' \
	  $(abspath $(POWER_SIGNOFF))/activity/activity.tcl > activity/activity.tcl; \
	  test $$(wc -l < activity/activity.tcl) -eq $$(( $$(wc -l < $(abspath $(POWER_SIGNOFF))/activity/activity.tcl) - 1 )),\
	  enable pin u_bank_sched.coh_addr[0]$$_DFFE_PP_.DE has no activity entry)
	$(call power_fault,enable-duty,unparsed,$(DUTY_FILES),sed -i '1000s/ [^ ]*}$$//' activity/activity.tcl,activity.tcl:1000: line not understood)
	$(call power_fault,enable-duty,test_enable,$(DUTY_FILES),sed -i '/$(DUTY_BAD_GATE)/s/{0 0}/{0 1}/' activity/activity.tcl,\
	  the test enable u_corr_array.g_group[0].u_acc_gate.u_cell.SCE is not held low)
	$(call power_fault,enable-duty,no_select,$(DUTY_FILES),sed -i '/activity(u_nc1.u_sram.csb1)/d' activity/activity.tcl,\
	  macro select u_nc1.u_sram.csb1 has no activity entry)
	$(call power_fault,enable-duty,no_activity,$(DUTY_FILES),rm activity/activity.tcl,activity.tcl is missing)
	$(call power_fault,enable-duty,clock,$(DUTY_FILES),true,in the activity$(comma) not 40.92 MHz,POWER_CLOCK_MHZ=40.92)
	@echo "duty: the enable duty fails on every bad input, as it must"

.PHONY: power-report enable-duty power-report-bad enable-duty-bad
