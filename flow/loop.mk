# Scheduler loop slack

LOOP_STAGE ?= 7_detail_place
LOOP_UNIT ?= u_bank_sched
LOOP_HOLDER ?= u_rotator
LOOP_MIN_SLACK ?= 1.0
LOOP_OUT ?= $(FLOW_DIR)

# Worst setup slack of the loop at one stage, at the slow corner.
# The stage's database is read as it stands and never rebuilt here, so run the flow to that stage first.
.PHONY: loop-report loop-report-bad
loop-report:
	@mkdir -p $(LOOP_OUT)
	@test -f $(FLOW_DIR)/$(LOOP_STAGE).odb || { echo "loop: $(FLOW_DIR)/$(LOOP_STAGE).odb is missing"; exit 1; }
	LOOP_STAGE=$(LOOP_STAGE) LOOP_UNIT=$(LOOP_UNIT) LOOP_HOLDER=$(LOOP_HOLDER) LOOP_MIN_SLACK=$(LOOP_MIN_SLACK) \
	LOOP_REPORT=$(LOOP_OUT)/loop_$(LOOP_STAGE).rpt $(PNR_RUN) flow/loop_report.tcl > $(LOOP_OUT)/loop_$(LOOP_STAGE).log 2>&1 \
	  || { grep "^loop:\|rror" $(LOOP_OUT)/loop_$(LOOP_STAGE).log | tail -5; exit 1; }
	@grep "^loop:" $(LOOP_OUT)/loop_$(LOOP_STAGE).log

# The report must fail on a misspelled unit, on an unplaced stage and on a slack below the requirement
loop-report-bad:
	@mkdir -p $(LOOP_OUT)/bad
	if $(MAKE) --no-print-directory loop-report LOOP_UNIT=u_bank_shed LOOP_OUT=$(LOOP_OUT)/bad > $(LOOP_OUT)/bad/unit.log 2>&1; then \
	  echo "loop: the report passed a misspelled unit"; exit 1; fi
	grep "loop: $(LOOP_STAGE) has no registers in u_bank_shed" $(LOOP_OUT)/bad/unit.log
	if $(MAKE) --no-print-directory loop-report LOOP_STAGE=2_floorplan LOOP_OUT=$(LOOP_OUT)/bad > $(LOOP_OUT)/bad/floorplan.log 2>&1; then \
	  echo "loop: the report passed an unplaced stage"; exit 1; fi
	grep "loop: 2_floorplan has .* unplaced cells" $(LOOP_OUT)/bad/floorplan.log
	if $(MAKE) --no-print-directory loop-report LOOP_MIN_SLACK=100 LOOP_OUT=$(LOOP_OUT)/bad > $(LOOP_OUT)/bad/slack.log 2>&1; then \
	  echo "loop: the report passed a slack below the requirement"; exit 1; fi
	grep "loop: $(LOOP_STAGE): worst slack .* is below the required 100.000 ns" $(LOOP_OUT)/bad/slack.log
	@echo "loop: the report fails on every bad input, as it must"
