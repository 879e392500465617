# Speed grade: the B1 function at 98.208 MHz in A0's slot

FAST_NAME := $(TOP)-fast
FAST_DIR := $(BUILD)/fast
FAST_RTL_DIR := $(FAST_DIR)/rtl
FAST_PATCH := fast/timing.patch
FAST_CONFIG := signoff/$(FAST_NAME).toml
FAST_SDC := constraints/fast/func.sdc
FAST_SYNTH_SDC := constraints/fast/synth.sdc
FAST_PERIOD_NS := 10.182

# Patched copy of B1's RTL: the timing patch must apply exactly, without fuzz
$(FAST_RTL_DIR)/.done: $(B1_RTL_DIR)/.done $(FAST_PATCH)
	@echo "fast: copying $(B1_RTL_DIR) to $(FAST_RTL_DIR) and applying $(FAST_PATCH)"
	rm -rf $(FAST_RTL_DIR)
	mkdir -p $(FAST_DIR)
	cp -r $(B1_RTL_DIR) $(FAST_RTL_DIR)
	rm -f $(FAST_RTL_DIR)/.done
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(FAST_DIR) < $(FAST_PATCH) \
	  || { echo "fast: $(FAST_PATCH) does not apply to B1's RTL"; rm -rf $(FAST_RTL_DIR); exit 1; }
	touch $@
fast-rtl: $(FAST_RTL_DIR)/.done
.PHONY: fast-rtl

# The A0 flow's rules on the patched RTL, with this level's settings, clock and folder.
# The layout runs at a thread count of its own, so that it repeats. This level's SDC sources the
# shared files one folder up, which synthesis must be allowed to read.
FAST_THREADS := 8
FAST_LEVEL ?= fast
FAST_HOME = $(SYNTH_SDC_HOME)
FAST_MAKE = $(FAST_HOME) $(MAKE) --no-print-directory FLOW_LEVEL="$(FAST_LEVEL)" FLOW_DIR=$(FAST_DIR) THREADS=$(FAST_THREADS) LEVEL_SCRIPTS="flow/loop_nets.tcl flow/spares.tcl" \
	SDC_FUNC=$(FAST_SDC) SDC_SYNTH=$(FAST_SYNTH_SDC) SDC_FILES="$(wildcard constraints/*.sdc) $(FAST_SDC) $(FAST_SYNTH_SDC)" \
	DESIGN_JSON=designs/base/$(FAST_NAME).json SIGNOFF_CONFIG=$(FAST_CONFIG) REVISION=fast SIGNOFF_NAME=$(FAST_NAME) \
	EARLY_OUT=$(BUILD)/ci/fast_early FLOOR_TARGETS="--max-utilization 70" \
	LAYOUT_IMAGE=runs/fast_layout.png NETLIST=$(FAST_DIR)/final.v CHECKS_BUILD=$(FAST_DIR)/checks \
	TB_PERIOD_NS=$(FAST_PERIOD_NS) CHECKS_PERIOD_NS=$(FAST_PERIOD_NS) CLOCK_AIM="--aim-margin 0.150"

# Any flow target of A0 as fast-TARGET, such as fast-flow, fast-gds or fast-clock-report
fast-%: $(FAST_RTL_DIR)/.done
	$(FAST_MAKE) $*

# Timing of a routed database at this level's clock, by path class: FAILING_DB names it and
# FAILING_LABEL the run that made it
FAST_STUDY_DIR := $(FAST_DIR)/study
FAILING_DB ?= $(FLOW_DIR)/11_finish.odb
FAILING_LABEL ?= route-5
fast-study: $(VIEWS_DIR)/.done
	@mkdir -p $(FAST_STUDY_DIR)
	FLOW_SDC=$(FAST_SDC) FAILING_DB=$(FAILING_DB) FAILING_REPORT=$(FAST_STUDY_DIR)/$(FAILING_LABEL).txt \
	  $(PNR_RUN) flow/failing_endpoints.tcl > $(FAST_STUDY_DIR)/$(FAILING_LABEL).log 2>&1 \
	  || { tail -20 $(FAST_STUDY_DIR)/$(FAILING_LABEL).log; exit 1; }
	$(PYTHON) flow/failing_classes.py $(FAST_STUDY_DIR)/$(FAILING_LABEL).txt --label $(FAILING_LABEL) | tee $(FAST_STUDY_DIR)/$(FAILING_LABEL).rpt

# Worst setup slack of every class at each corner, each database at its own clock: A0 (route-5)
# and B1 (b1-2) at 12.218 ns against the speed grade at 10.182 ns, for the release's comparison
FAST_CLASS_LEVELS := a0:$(FLOW_DIR)/11_finish.odb:$(SDC_FUNC) b1:$(B1_DIR)/11_finish.odb:$(SDC_FUNC) \
	fast:$(FAST_DIR)/11_finish.odb:$(FAST_SDC)
fast-classes: $(VIEWS_DIR)/.done
	@mkdir -p $(FAST_STUDY_DIR)
	@for level in $(FAST_CLASS_LEVELS); do \
	  label=$${level%%:*}; rest=$${level#*:}; database=$${rest%%:*}; sdc=$${rest#*:}; \
	  for corner in $(CLOCK_CORNERS); do \
	    $(RCX_RULES_OF); \
	    FLOW_SDC=$$sdc FAILING_DB=$$database FAILING_CORNER=$$corner FAILING_SLACK_MAX=1000 \
	    FAILING_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib FAILING_REPORT=$(FAST_STUDY_DIR)/all_$${label}_$$corner.txt \
	      $(PNR_RUN) flow/failing_endpoints.tcl > $(FAST_STUDY_DIR)/all_$${label}_$$corner.log 2>&1 \
	      || { tail -20 $(FAST_STUDY_DIR)/all_$${label}_$$corner.log; exit 1; }; \
	    $(PYTHON) flow/failing_classes.py --all $(FAST_STUDY_DIR)/all_$${label}_$$corner.txt --label "$$label $$corner" \
	      > $(FAST_STUDY_DIR)/classes_$${label}_$$corner.rpt || exit 1; \
	    echo "fast: wrote $(FAST_STUDY_DIR)/classes_$${label}_$$corner.rpt"; \
	  done; \
	done
.PHONY: fast-classes

# The class table must refuse a line that it can't read and an endpoint that does not fail
fast-study-bad:
	@mkdir -p $(FAST_STUDY_DIR)/bad
	printf '# bad input\n-0.5 u_rotator.lane_tag[3]/Q\n' > $(FAST_STUDY_DIR)/bad/cut.txt
	printf '# bad input\n0.5 u_rotator.lane_tag[3]/Q u_rotator.prod_i[0][1]/D\n' > $(FAST_STUDY_DIR)/bad/passing.txt
	@for input in cut passing; do \
	  if $(PYTHON) flow/failing_classes.py $(FAST_STUDY_DIR)/bad/$$input.txt --label bad; then \
	    echo "fast: the class table took the bad input $$input"; exit 1; fi; \
	done
	@echo "fast: the class table refuses a cut line and a passing endpoint, as it must"
.PHONY: fast-study fast-study-bad

# What CI runs for this level: the flow through detailed placement, its floorplan check and the
# check's bad input, equivalence of the placed netlist with the patched RTL, early sign-off, the
# spare check on the placed design with its bad input, and the
# proof against B1 module by module: the rotator proved against B1's with its bad inputs, every
# other module B1's file for file. The whole-level proof gave no answer and runs nowhere.
fast-ci: $(FAST_RTL_DIR)/.done $(WIN_BUILD)/fast/rtl/.done
	$(FAST_MAKE) flow flow-check flow-check-bad flow-equiv flow-early
	$(MAKE) --no-print-directory fast-spare-check-placed fast-spare-check-bad
	$(MAKE) --no-print-directory fast-b1-same fast-b1-same-bad fast-b1-equiv-units fast-b1-equiv-bad fast-study-bad
.PHONY: fast-ci

# Sign-off of this level from its routed database with the winning set's rule, then the
# project's own checks on that database, the loop
# without repair cells, the benches on the patched RTL and the proof against B1 module by module
fast-signoff: $(FAST_RTL_DIR)/.done
	$(MAKE) --no-print-directory win-fast
	$(SIGNOFF) run $(FAST_CONFIG)
	$(WIN_fast_MAKE) own-checks
	$(MAKE) --no-print-directory fast-loop-checks fast-loop-added-bad fast-clock-aim-bad fast-spare-check fast-spare-check-bad
	$(MAKE) --no-print-directory fast-sim fast-sim-sched fast-xcheck fast-b1-same fast-b1-same-bad fast-b1-equiv-units fast-b1-equiv-bad
.PHONY: fast-signoff

# The loop at placement, after the tree and routed, with no cell on it that placement did not have
# (hold buffers apart), and the placed and routed end pins side by side
fast-loop-checks: $(FAST_RTL_DIR)/.done
	$(FAST_MAKE) loop-report LOOP_STAGE=7_detail_place
	@for stage in 8_cts 11_finish; do \
	  $(FAST_MAKE) loop-report LOOP_STAGE=$$stage LOOP_BEFORE=$(FAST_DIR)/7_detail_place.def LOOP_MAX_ADDED=0 || exit 1; \
	done
	$(WIN_fast_MAKE) loop-report LOOP_STAGE=11_finish LOOP_BEFORE=$(FAST_DIR)/7_detail_place.def LOOP_MAX_ADDED=0
	$(FAST_MAKE) loop-compare

# The clock check must report the insertion aim as missed on a report with 99 ps of margin
fast-clock-aim-bad:
	@mkdir -p $(FAST_DIR)/bad_clock
	sed -e 's/^insertion [0-9.]* ns/insertion 3.401 ns/' $(WIN_BUILD)/fast/clock_11_finish_ss_100C_1v60.rpt > $(FAST_DIR)/bad_clock/aim.rpt
	$(PYTHON) flow/check_clock.py --max-insertion 3.5 --max-skew 0.6 --aim-margin 0.150 $(FAST_DIR)/bad_clock/aim.rpt \
	  | grep "AIM MISSED  ss_100C_1v60 insertion margin 99 ps, aim 150 ps"
	@echo "fast: the clock check reports a missed insertion aim, as it must"
.PHONY: fast-clock-aim-bad

# The count of added cells must fail on A0's tree stage, whose repair put cells on the loop
fast-loop-added-bad:
	@mkdir -p $(FAST_DIR)/bad_loop
	@if $(MAKE) --no-print-directory loop-report LOOP_STAGE=8_cts LOOP_BEFORE=$(FLOW_DIR)/7_detail_place.def LOOP_MAX_ADDED=0 \
	    LOOP_OUT=$(FAST_DIR)/bad_loop > $(FAST_DIR)/bad_loop/a0.log 2>&1; then \
	  echo "fast: the loop report passed A0's tree stage with its repair cells"; exit 1; fi
	grep "loop: 8_cts: .* cells on the loop added after 7_detail_place.def, .* where at most 0 may stand" $(FAST_DIR)/bad_loop/a0.log
	@echo "fast: the loop report fails on repair cells on the loop, as it must"
.PHONY: fast-loop-checks fast-loop-added-bad

# Top testbench on the patched RTL with every run of A0's, and the scheduler traces of B1 on
# the patched scheduler
FAST_TB_RTL = $(sort $(wildcard $(WIN_BUILD)/fast/rtl/*.sv)) $(sort $(wildcard tb/models/*.v))
FAST_TESTS ?= $(TB_TESTS)
fast-sim: $(WIN_BUILD)/fast/rtl/.done
	@mkdir -p $(FAST_DIR)/tb/top
	$(call tb_run_all,$(FAST_DIR)/tb/top,$(FAST_TESTS),$(call sim_run,$(FAST_DIR)/tb/top/cache,chinaberry_acq_tb,$(TB_THREADS)) $(FAST_TB_RTL) tb/chinaberry_acq_tb.sv +test=$$run +period_ns=$(FAST_PERIOD_NS))

fast-sim-sched: $(FAST_RTL_DIR)/.done
	@mkdir -p $(FAST_DIR)/tb/sched
	$(call tb_run_all,$(FAST_DIR)/tb/sched,$(B1_TRACES),$(call sim_run,$(FAST_DIR)/tb/sched/cache,acq_bank_sched_tb,$(TB_THREADS)) $(FAST_RTL_DIR)/acq_bank_sched.sv tb/acq_bank_sched_tb.sv +trace=$$run +cases=$(B1_CASES) +period_ns=$(FAST_PERIOD_NS))

# Four-state check of the patched RTL, with its bad input
fast-xcheck: $(WIN_BUILD)/fast/rtl/.done
	$(MAKE) --no-print-directory xcheck xcheck-bad CHECKS_RTL="$(FAST_TB_RTL)" CHECKS_BUILD=$(FAST_DIR)/checks CHECKS_PERIOD_NS=$(FAST_PERIOD_NS)
.PHONY: fast-sim fast-sim-sched fast-xcheck

# Proof of the whole level against B1's RTL, cycle for cycle from reset, on the placed netlist
# (FAST_B1_STAGE=11_finish for the routed one). On fast-3's placed netlist its search for a
# relation between the registers used up its share of the 1,800 s budget at 1,637 s without an
# answer, so neither CI nor make signoff runs it; the module-by-module proof stands in for it.
FAST_B1_EQUIV_DIR := $(FAST_DIR)/b1_equiv
FAST_B1_STAGE ?= 7_detail_place
FAST_B1_NETLIST = $(if $(filter 11_finish,$(FAST_B1_STAGE)),$(FAST_DIR)/final.v,$(FAST_DIR)/$(FAST_B1_STAGE).v)
fast-b1-equiv: $(FAST_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(FAST_MAKE) $(FAST_DIR)/$(FAST_B1_STAGE).odb
	@echo "fast: proving the $(FAST_B1_STAGE) netlist against B1's RTL"
	$(MAKE) --no-print-directory fast-b1-equiv-run RTL_FILES="$(B1_RTL_FILES)" THREADS=$(FAST_THREADS) EQUIV_RESET="rst_n: 0" \
	  FAST_EQUIV_NETLIST=$(FAST_B1_NETLIST) FAST_EQUIV_WORK=$(FAST_B1_EQUIV_DIR)/work FAST_EQUIV_STAGES=$(FAST_DIR)/synth/stages

fast-b1-equiv-run:
	$(call equiv_run,$(FAST_EQUIV_NETLIST),$(FAST_EQUIV_WORK),$(FAST_EQUIV_STAGES))

# Proof of each module that the timing patch changes against B1's module, from its reset: the
# module's netlist is proved equal to the patched RTL, then to B1's RTL, so that the chain from
# B1's module to the patched one does not rest on synthesis alone.
# $(call fast_unit_proof,MODULE,RTL_FILES,WORK_FOLDER)
define fast_unit_proof
	@mkdir -p $(3)
	@echo "fast: synthesis of $(1)"
	SYNTH_TOP=$(1) SYNTH_OUT=$(3)/synth SYNTH_THREADS=$(FAST_THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" \
	SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(2)" SYNTH_INCLUDES="" \
	SYNTH_SDC="$(FAST_SYNTH_SDC)" SDC_HELPER_DIR=/opt/signoff $(FAST_HOME) \
	$(SYNTH_RUN) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@echo "fast: proving the netlist of $(1) against its patched RTL"
	$(MAKE) --no-print-directory fast-b1-equiv-run TOP=$(1) RTL_FILES="$(2)" THREADS=$(FAST_THREADS) \
	  EQUIV_CLOCK=clk EQUIV_REMOVE= EQUIV_TIE_LOW= EQUIV_CONSTANTS= EQUIV_RESET= \
	  FAST_EQUIV_NETLIST=$(3)/synth/$(1).v FAST_EQUIV_WORK=$(3)/work_patched FAST_EQUIV_STAGES=$(3)/synth/stages
	@echo "fast: proving the netlist of $(1) against B1's RTL"
	$(MAKE) --no-print-directory fast-b1-equiv-run TOP=$(1) RTL_FILES="$(B1_RTL_DIR)/$(1).sv" THREADS=$(FAST_THREADS) \
	  EQUIV_CLOCK=clk EQUIV_REMOVE= EQUIV_TIE_LOW= EQUIV_CONSTANTS= EQUIV_RESET="rst_n: 0" \
	  FAST_EQUIV_NETLIST=$(3)/synth/$(1).v FAST_EQUIV_WORK=$(3)/work FAST_EQUIV_STAGES=$(3)/synth/stages
endef

fast-unit-proof:
	$(call fast_unit_proof,$(UNIT),$(UNIT_FILES),$(UNIT_WORK))

# The patch changes only the rotator and adds the prefix adder that it instantiates, so every other
# module of the level is B1's, file for file, and the rotator's proof covers the whole change
FAST_CHANGED := acq_rotator.sv acq_prefix_add.sv
fast-b1-same: $(FAST_RTL_DIR)/.done
	@for file in $(notdir $(B1_RTL_FILES)); do \
	  case " $(FAST_CHANGED) " in *" $$file "*) continue ;; esac; \
	  cmp -s $(B1_RTL_DIR)/$$file $(FAST_RTL_DIR)/$$file || { echo "fast: $$file differs from B1's"; exit 1; }; \
	done
	@for file in $(notdir $(wildcard $(FAST_RTL_DIR)/*.sv)); do \
	  case " $(FAST_CHANGED) $(notdir $(B1_RTL_FILES)) " in *" $$file "*) ;; *) echo "fast: $$file is new and unproved"; exit 1 ;; esac; \
	done
	@echo "fast: every module but $(FAST_CHANGED) is B1's, file for file"

# The comparison must fail on a module that the patch would change outside the rotator
fast-b1-same-bad: $(FAST_RTL_DIR)/.done
	@rm -rf $(FAST_DIR)/bad_same && mkdir -p $(FAST_DIR)/bad_same
	cp -r $(FAST_RTL_DIR) $(FAST_DIR)/bad_same/rtl
	sed -i -e '$$a // changed' $(FAST_DIR)/bad_same/rtl/acq_bank_sched.sv
	@if $(MAKE) --no-print-directory fast-b1-same FAST_RTL_DIR=$(FAST_DIR)/bad_same/rtl > $(FAST_DIR)/bad_same/run.log 2>&1; then \
	  echo "fast: the comparison passed a changed scheduler"; exit 1; fi
	grep "fast: acq_bank_sched.sv differs from B1's" $(FAST_DIR)/bad_same/run.log
	@echo "fast: the comparison fails on a changed module, as it must"
.PHONY: fast-b1-same fast-b1-same-bad

FAST_UNITS_DIR := $(FAST_DIR)/b1_units
fast-b1-equiv-units: $(FAST_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call fast_unit_proof,acq_rotator,$(FAST_RTL_DIR)/acq_prefix_add.sv $(FAST_RTL_DIR)/acq_rotator.sv,$(FAST_UNITS_DIR)/acq_rotator)

# The unit proof must end in a counterexample on each wrong change: the coefficients selected by
# the half that the lane register holds now, so taken a cycle late; a coefficient register that
# holds while the pipeline stalls, so that it misses a phase step; the saturation mask shifted by
# one bit; one bank's copy of the head's load decision differing from the others; the bank
# copies' state stepping as if a product were always valid; and the spare copy alone taking the
# head's state when no product is valid, which is sign-off's surviving mutant 102 of the rotator
# and which the top testbench lets through. $(call fast_bad_unit,NAME,SED_SCRIPT)
FAST_B1_BAD_DIR := $(FAST_DIR)/b1_equiv_bad
define fast_bad_unit
	@rm -rf $(FAST_B1_BAD_DIR)/$(1) && mkdir -p $(FAST_B1_BAD_DIR)/$(1)/rtl
	cp $(FAST_RTL_DIR)/acq_prefix_add.sv $(FAST_RTL_DIR)/acq_rotator.sv $(FAST_B1_BAD_DIR)/$(1)/rtl/
	sed -i -e $(2) $(FAST_B1_BAD_DIR)/$(1)/rtl/acq_rotator.sv
	! cmp -s $(FAST_RTL_DIR)/acq_rotator.sv $(FAST_B1_BAD_DIR)/$(1)/rtl/acq_rotator.sv
	@$(MAKE) --no-print-directory fast-unit-proof UNIT=acq_rotator \
	  UNIT_FILES="$(FAST_B1_BAD_DIR)/$(1)/rtl/acq_prefix_add.sv $(FAST_B1_BAD_DIR)/$(1)/rtl/acq_rotator.sv" \
	  UNIT_WORK=$(FAST_B1_BAD_DIR)/$(1) > $(FAST_B1_BAD_DIR)/$(1)/proof.log 2>&1 || true
	@grep "^equiv: " $(FAST_B1_BAD_DIR)/$(1)/proof.log || true
	@grep -q "^fast: proving the netlist of acq_rotator against B1's RTL" $(FAST_B1_BAD_DIR)/$(1)/proof.log \
	  || { tail -20 $(FAST_B1_BAD_DIR)/$(1)/proof.log; echo "fast: the wrong change $(1) did not reach the proof against B1"; exit 1; }
	@grep -qx "equiv: FAIL, not equivalent" $(FAST_B1_BAD_DIR)/$(1)/proof.log \
	  || { tail -20 $(FAST_B1_BAD_DIR)/$(1)/proof.log; echo "fast: the proof of the wrong change $(1) did not end in a counterexample"; exit 1; }
	@echo "fast: the wrong change $(1) differs from B1's rotator, as it must"
endef
FAST_BAD_LATE_SED := "/^  always_comb begin$$/,/^  end$$/s/^      half_next = 1'b1;$$/      half_next = lane_tag.half;/"
FAST_BAD_HOLD_SED := "s/^      coef_cos\[k\] <= phasor_cos\[{half_next, 2'(k)}\];$$/      if (flow) coef_cos[k] <= phasor_cos[{half_next, 2'(k)}];/"
FAST_BAD_MASK_SED := "s/^      keep_mask\[position\] = 4'(position) >= cfg_coh_shift;$$/      keep_mask[position] = 4'(position) > cfg_coh_shift;/"
FAST_BAD_GRANT_SED := "s/^      head_load\[k\] = spare_valid_bank\[k\] ? acc_take : prod_valid \& (~head_valid_bank\[k\] | acc_take);$$/      head_load[k] = spare_valid_bank[k] ? acc_take : prod_valid \& (~head_valid_bank[k] | (acc_take \&\& k != 3));/"
FAST_BAD_COPY_SED := "s/^        end else if (prod_valid) begin$$/        end else if (1'b1) begin/"
FAST_BAD_SPARE_SED := "/^        end else if (acc_take) begin$$/,/^        end$$/s/^        end$$/        end else begin\n          spare_valid_bank[k] <= head_valid_bank[k];\n        end/"
fast-b1-equiv-bad: $(FAST_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call fast_bad_unit,late_coefficient,$(FAST_BAD_LATE_SED))
	$(call fast_bad_unit,held_coefficient,$(FAST_BAD_HOLD_SED))
	$(call fast_bad_unit,saturation_mask,$(FAST_BAD_MASK_SED))
	$(call fast_bad_unit,grant_copy,$(FAST_BAD_GRANT_SED))
	$(call fast_bad_unit,copy_state,$(FAST_BAD_COPY_SED))
	$(call fast_bad_unit,spare_copy,$(FAST_BAD_SPARE_SED))
	@echo "fast: every wrong change differs from B1's rotator, as it must"
.PHONY: fast-b1-equiv fast-b1-equiv-run fast-b1-equiv-units fast-b1-equiv-bad fast-unit-proof

# The speed grade must rebuild exactly as released: routed DEF by SHA-256, GDS by a digest without
# its dates
fast-rebuild-check: $(FAST_RTL_DIR)/.done
	$(FAST_MAKE) gds
	sha256sum --check runs/rebuild_fast_def.sha256
	@mkdir -p $(REBUILD_DIR)
	$(PYTHON) flow/gds_digest.py $(FAST_DIR)/final.gds > $(REBUILD_DIR)/fast_gds.digest
	diff runs/rebuild_fast_gds.digest $(REBUILD_DIR)/fast_gds.digest
	@echo "rebuild: the speed grade matches its released DEF and GDS"
.PHONY: fast-rebuild-check

# Spare cells after routing: each as it was fixed after detailed placement, flops tied and in
# their chains, gates tied and driving nothing
FAST_MIN_SPARES := 1000
FAST_SPARE_REACH := 150
fast-spare-check: $(FAST_RTL_DIR)/.done
	$(MAKE) --no-print-directory win-fast
	$(PYTHON) flow/check_spares.py --placed $(FAST_DIR)/7_detail_place.def --routed $(WIN_BUILD)/fast/final.def \
	  --min-spares $(FAST_MIN_SPARES) --max-reach $(FAST_SPARE_REACH) --lef $(FLOW_CELL_LEF)

# The same on the placed design, as CI has it
fast-spare-check-placed: $(FAST_RTL_DIR)/.done
	$(FAST_MAKE) flow
	$(PYTHON) flow/check_spares.py --placed $(FAST_DIR)/7_detail_place.def --routed $(FAST_DIR)/7_detail_place.def \
	  --min-spares $(FAST_MIN_SPARES) --max-reach $(FAST_SPARE_REACH)

# The spare check must fail on a DEF with a spare flop's data input cut from its tie and a spare
# gate moved
FAST_BAD_SPARES := $(FAST_DIR)/bad_spares
fast-spare-check-bad: $(FAST_RTL_DIR)/.done
	$(FAST_MAKE) flow
	@mkdir -p $(FAST_BAD_SPARES)
	sed -e 's/ ( spare_00_flop_0 D )//' \
	  -e 's/^\(    - spare_00_nand_0 sky130_fd_sc_hd__nand2_2 + FIXED ( \)[0-9]* /\10 /' \
	  $(FAST_DIR)/7_detail_place.def > $(FAST_BAD_SPARES)/bad.def
	@if $(PYTHON) flow/check_spares.py --placed $(FAST_DIR)/7_detail_place.def --routed $(FAST_BAD_SPARES)/bad.def \
	    > $(FAST_BAD_SPARES)/check.log 2>&1; then \
	  echo "fast: the spare check passed a cut tie and a moved spare"; exit 1; fi
	grep "check_spares: spare_00_flop_0/D is on None, not spare_00_low" $(FAST_BAD_SPARES)/check.log
	grep "check_spares: spare_00_nand_0 stands at 0 " $(FAST_BAD_SPARES)/check.log
	@echo "fast: the spare check fails on a cut tie and a moved spare, as it must"
.PHONY: fast-spare-check fast-spare-check-placed fast-spare-check-bad
