# Scheduler loop slack

LOOP_STAGE ?= 7_detail_place
LOOP_UNIT ?= u_bank_sched
LOOP_HOLDER ?= u_rotator
LOOP_MIN_SLACK ?= 1.0
LOOP_BEFORE ?=
LOOP_MAX_ADDED ?=
LOOP_OUT ?= $(FLOW_DIR)

# Worst setup slack of the loop at one stage, at the slow corner.
# The stage's database is read as it stands and never rebuilt here, so run the flow to that stage first.
.PHONY: loop-report loop-report-bad
loop-report:
	@mkdir -p $(LOOP_OUT)
	@test -f $(FLOW_DIR)/$(LOOP_STAGE).odb || { echo "loop: $(FLOW_DIR)/$(LOOP_STAGE).odb is missing"; exit 1; }
	LOOP_STAGE=$(LOOP_STAGE) LOOP_UNIT=$(LOOP_UNIT) LOOP_HOLDER=$(LOOP_HOLDER) LOOP_MIN_SLACK=$(LOOP_MIN_SLACK) LOOP_BEFORE=$(LOOP_BEFORE) LOOP_MAX_ADDED=$(LOOP_MAX_ADDED) \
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

# Loop paths of a placed stage and a later one, side by side, at the slow corner
LOOP_EARLY_STAGE ?= 7_detail_place
LOOP_LATE_STAGE ?= 11_finish
LOOP_FROM ?=
LOOP_TO ?=
LOOP_CORNER := ss_100C_1v60

# Time each database in sessions of its own, one corner each, and never rebuild them.
# A session follows the pairs in the other stage's latest table, so the stages take turns until both have timed every pair.
.PHONY: loop-compare loop-compare-bad
loop-compare:
	@mkdir -p $(LOOP_OUT)
	@for stage in $(LOOP_EARLY_STAGE) $(LOOP_LATE_STAGE); do \
	  test -f $(FLOW_DIR)/$$stage.odb || { echo "loop: $(FLOW_DIR)/$$stage.odb is missing"; exit 1; }; \
	done
	@corner=$(LOOP_CORNER); $(RCX_RULES_OF); \
	export LOOP_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib LOOP_UNIT=$(LOOP_UNIT) LOOP_HOLDER=$(LOOP_HOLDER) \
	  LOOP_FROM='$(LOOP_FROM)' LOOP_TO='$(LOOP_TO)'; \
	early=$(LOOP_OUT)/loop_compare_$(LOOP_EARLY_STAGE).tbl; late=$(LOOP_OUT)/loop_compare_$(LOOP_LATE_STAGE).tbl; \
	rm -f $$early $$late $(LOOP_OUT)/loop_compare.rpt; \
	turn=0; \
	for session in "$(LOOP_EARLY_STAGE)" "$(LOOP_LATE_STAGE) $$early" "$(LOOP_EARLY_STAGE) $$late" "$(LOOP_LATE_STAGE) $$early"; do \
	  set -- $$session; turn=$$((turn + 1)); log=$(LOOP_OUT)/loop_compare_$$turn.log; \
	  echo "loop: session $$turn, $$1"; \
	  LOOP_STAGE=$$1 LOOP_TABLES="$$2" LOOP_TABLE=$(LOOP_OUT)/loop_compare_$$1.tbl $(PNR_RUN) flow/loop_compare.tcl > $$log 2>&1 \
	    || { grep "^loop:\|rror" $$log | tail -5; exit 1; }; \
	  grep "^loop:" $$log; \
	done; \
	LOOP_EARLY_STAGE=$(LOOP_EARLY_STAGE) LOOP_LATE_STAGE=$(LOOP_LATE_STAGE) LOOP_EARLY_TABLE=$$early LOOP_LATE_TABLE=$$late \
	LOOP_REPORT=$(LOOP_OUT)/loop_compare.rpt $(PNR_RUN) flow/loop_compare_print.tcl > $(LOOP_OUT)/loop_compare_print.log 2>&1 \
	  || { grep "^loop:\|rror" $(LOOP_OUT)/loop_compare_print.log | tail -5; exit 1; }; \
	grep "^loop:" $(LOOP_OUT)/loop_compare_print.log

# The comparison must fail on a register that does not exist, on a missing database and on an unplaced stage
loop-compare-bad:
	@mkdir -p $(LOOP_OUT)/bad_compare
	if $(MAKE) --no-print-directory loop-compare LOOP_FROM=u_rotator.no_such_register LOOP_TO=u_rotator.no_such_register/DE \
	  LOOP_OUT=$(LOOP_OUT)/bad_compare > $(LOOP_OUT)/bad_compare/register.log 2>&1; then \
	  echo "loop: the comparison passed a register that does not exist"; exit 1; fi
	grep "loop: u_rotator.no_such_register is no start register of the loop in $(LOOP_EARLY_STAGE)" $(LOOP_OUT)/bad_compare/register.log
	if $(MAKE) --no-print-directory loop-compare LOOP_LATE_STAGE=12_no_such_stage LOOP_OUT=$(LOOP_OUT)/bad_compare > $(LOOP_OUT)/bad_compare/stage.log 2>&1; then \
	  echo "loop: the comparison passed a missing database"; exit 1; fi
	grep "loop: .*/12_no_such_stage.odb is missing" $(LOOP_OUT)/bad_compare/stage.log
	if $(MAKE) --no-print-directory loop-compare LOOP_EARLY_STAGE=2_floorplan LOOP_OUT=$(LOOP_OUT)/bad_compare > $(LOOP_OUT)/bad_compare/floorplan.log 2>&1; then \
	  echo "loop: the comparison passed an unplaced stage"; exit 1; fi
	grep "loop: 2_floorplan has .* unplaced cells" $(LOOP_OUT)/bad_compare/floorplan.log
	@echo "loop: the comparison fails on every bad input, as it must"
