# Low-power revision: the compact derivative with its clock power recovered

LP_NAME := $(TOP)-lp
LP_DIR := $(BUILD)/lp
LP_RTL_DIR := $(LP_DIR)/rtl
LP_PATCH := lp/power.patch
LP_CONFIG := signoff/$(LP_NAME).toml
LP_RTL_FILES = $(patsubst rtl/%,$(LP_RTL_DIR)/%,$(RTL_FILES))

# Patched copy of B1's RTL: the power patch must apply exactly, without fuzz
$(LP_RTL_DIR)/.done: $(B1_RTL_DIR)/.done $(LP_PATCH)
	@echo "lp: copying $(B1_RTL_DIR) to $(LP_RTL_DIR) and applying $(LP_PATCH)"
	rm -rf $(LP_RTL_DIR)
	mkdir -p $(LP_DIR)
	cp -r $(B1_RTL_DIR) $(LP_RTL_DIR)
	rm -f $(LP_RTL_DIR)/.done
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(LP_DIR) < $(LP_PATCH) \
	  || { echo "lp: $(LP_PATCH) does not apply to B1's RTL"; rm -rf $(LP_RTL_DIR); exit 1; }
	touch $@
lp-rtl: $(LP_RTL_DIR)/.done
.PHONY: lp-rtl

# The A0 flow's rules on the patched RTL, with the derivative's settings and then this level's
# The layout runs at a thread count of its own, so that it repeats
LP_THREADS := 4
LP_MAKE = $(MAKE) --no-print-directory FLOW_LEVEL="compact lp" FLOW_DIR=$(LP_DIR) FINISH_FROM=10_power_recovery THREADS=$(LP_THREADS) \
	DESIGN_JSON=designs/base/$(LP_NAME).json SIGNOFF_CONFIG=$(LP_CONFIG) REVISION=lp SIGNOFF_NAME=$(LP_NAME) \
	EARLY_OUT=$(BUILD)/ci/lp_early FLOOR_TARGETS="--max-utilization 70" \
	LAYOUT_IMAGE=runs/lp_layout.png NETLIST=$(LP_DIR)/final.v CHECKS_BUILD=$(LP_DIR)/checks

# Any flow target of A0 as lp-TARGET, such as lp-flow, lp-gds or lp-clock-report
lp-%: $(LP_RTL_DIR)/.done
	$(LP_MAKE) $*

# What CI runs for this level: the flow through detailed placement, its floorplan check and the
# check's bad input, equivalence of the placed netlist with the patched RTL, the RTL's proof
# against B1 with its bad input, and early sign-off
lp-ci: $(LP_RTL_DIR)/.done $(WIN_BUILD)/lp/rtl/.done
	$(LP_MAKE) flow flow-check flow-check-bad flow-equiv flow-early
	$(MAKE) --no-print-directory lp-b1-equiv lp-b1-equiv-units lp-b1-equiv-bad lp-sim lp-sim-bad
.PHONY: lp-ci

# Sign-off of this level from its routed database with the winning set's rule, then the project's
# own checks on that database, the read-select check and the proof against B1
lp-signoff: $(LP_RTL_DIR)/.done
	$(MAKE) --no-print-directory win-lp
	$(SIGNOFF) run $(LP_CONFIG)
	$(WIN_lp_MAKE) own-checks
	$(MAKE) --no-print-directory lp-sim lp-sim-bad lp-b1-equiv-units lp-b1-equiv-bad
	$(MAKE) --no-print-directory lp-b1-equiv LP_B1_STAGE=11_finish
.PHONY: lp-signoff

# Top testbench on the patched RTL with every run of A0's, and the read-select check bound into it
LP_TB_TOP_FILES = $(patsubst $(WIN_BUILD)/a0/rtl/%,$(WIN_BUILD)/lp/rtl/%,$(TB_RTL)) tb/lp/read_select_check.sv tb/chinaberry_acq_tb.sv
LP_TESTS ?= $(TB_TESTS)
lp-sim: $(WIN_BUILD)/lp/rtl/.done
	@mkdir -p $(LP_DIR)/tb/top
	$(call tb_run_all,$(LP_DIR)/tb/top,$(LP_TESTS),$(call sim_run,$(LP_DIR)/tb/top/cache,chinaberry_acq_tb,$(TB_THREADS)) $(LP_TB_TOP_FILES) +test=$$run +period_ns=$(TB_PERIOD_NS))

# The read-select check must fail on a slice that uses its read word one cycle early
LP_BAD_READ_DIR := $(LP_DIR)/bad_read
lp-sim-bad: $(LP_RTL_DIR)/.done
	@rm -rf $(LP_BAD_READ_DIR) && mkdir -p $(LP_BAD_READ_DIR)
	cp -r $(LP_RTL_DIR) $(LP_BAD_READ_DIR)/rtl
	sed -i -e 's/^      valid_d2 <= valid_d1;$$/      valid_d2 <= op_valid;/' $(LP_BAD_READ_DIR)/rtl/acq_bank_slice.sv
	! cmp -s $(LP_RTL_DIR)/acq_bank_slice.sv $(LP_BAD_READ_DIR)/rtl/acq_bank_slice.sv
	@if $(call sim_run,$(LP_BAD_READ_DIR)/cache,chinaberry_acq_tb,$(TB_THREADS)) \
	    $(patsubst rtl/%,$(LP_BAD_READ_DIR)/rtl/%,$(TB_BASE_RTL)) tb/lp/read_select_check.sv tb/chinaberry_acq_tb.sv \
	    +test=workload +period_ns=$(TB_PERIOD_NS) > $(LP_BAD_READ_DIR)/run.log 2>&1; then \
	  echo "lp: the workload passed with a slice that reads one cycle early"; exit 1; fi
	grep -m 1 "read_select_check: macro .* read data used without a read select" $(LP_BAD_READ_DIR)/run.log
	@echo "lp: the read-select check fails on a slice that reads one cycle early, as it must"
.PHONY: lp-sim lp-sim-bad

# Proof of this level's RTL against B1's, cycle for cycle. The candidate is this level's placed
# netlist (in CI, which proves it equal to the patched RTL with flow-equiv) or its routed netlist
# (in make signoff, whose sign-off proves that one), with each gated macro port folded into its
# select; the clock gates of the registers stand for their enables. The run starts from the reset,
# without which the proof found no relation between the registers.
LP_B1_EQUIV_DIR := $(LP_DIR)/b1_equiv
LP_B1_STAGE ?= 7_detail_place
LP_B1_NETLIST = $(if $(filter 11_finish,$(LP_B1_STAGE)),$(LP_DIR)/final.v,$(LP_DIR)/$(LP_B1_STAGE).v)
LP_B1_EQUIV = $(MAKE) --no-print-directory lp-b1-equiv-run RTL_FILES="$(B1_RTL_FILES)" THREADS=$(LP_THREADS) EQUIV_CLOCK_GATES=as_enables EQUIV_RESET="rst_n: 0"
lp-b1-equiv: $(LP_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(LP_MAKE) $(LP_DIR)/$(LP_B1_STAGE).odb
	@mkdir -p $(LP_B1_EQUIV_DIR)
	@echo "lp: proving the $(LP_B1_STAGE) netlist against B1's RTL"
	$(PYTHON) lp/gated_ports.py --unpack u_stream_port.queue_word:32 $(LP_B1_NETLIST) $(LP_B1_EQUIV_DIR)/folded.v
	$(LP_B1_EQUIV) LP_EQUIV_NETLIST=$(LP_B1_EQUIV_DIR)/folded.v LP_EQUIV_WORK=$(LP_B1_EQUIV_DIR)/work \
	  LP_EQUIV_STAGES=$(LP_DIR)/synth/stages

lp-b1-equiv-run:
	$(call equiv_run,$(LP_EQUIV_NETLIST),$(LP_EQUIV_WORK),$(LP_EQUIV_STAGES))

# Proofs of the two modules that the power patch changes, each against B1's module, with the
# clock gates taken as enables, the gated macro ports folded into their selects and the new test
# enable held low. The stream port's run starts from its reset; the SRAM wrapper has none. The
# proofs run at the layout's pinned thread count: at 8 threads the stream port's bad input was
# still searching after 9 minutes, where at 4 it ended in a counterexample in seconds.
# $(call lp_unit_proof,MODULE,RTL_FOLDER,WORK_FOLDER,RESET)
define lp_unit_proof
	@mkdir -p $(3)
	@echo "lp: synthesis of $(1) from $(2)"
	SYNTH_TOP=$(1) SYNTH_OUT=$(3)/synth SYNTH_THREADS=$(LP_THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" \
	SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(2)/acq_clock_gate.sv $(2)/$(1).sv" SYNTH_INCLUDES="" \
	SYNTH_SDC="$(SDC_FUNC)" SDC_HELPER_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	$(PYTHON) lp/gated_ports.py --allow-none $(3)/synth/$(1).v $(3)/folded.v
	$(MAKE) --no-print-directory lp-b1-equiv-run TOP=$(1) RTL_FILES="$(B1_RTL_DIR)/$(1).sv" THREADS=$(LP_THREADS) EQUIV_CLOCK_GATES=as_enables \
	  EQUIV_CLOCK=clk EQUIV_REMOVE= EQUIV_TIE_LOW=scan_en EQUIV_CONSTANTS= EQUIV_RESET="$(4)" \
	  LP_EQUIV_NETLIST=$(3)/folded.v LP_EQUIV_WORK=$(3)/work LP_EQUIV_STAGES=$(3)/synth/stages
endef

lp-unit-proof:
	$(call lp_unit_proof,$(UNIT),$(UNIT_RTL),$(UNIT_WORK),$(UNIT_RESET))

LP_UNITS_DIR := $(LP_DIR)/b1_units
lp-b1-equiv-units: $(LP_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call lp_unit_proof,acq_stream_port,$(LP_RTL_DIR),$(LP_UNITS_DIR)/acq_stream_port,rst_n: 0)
	$(call lp_unit_proof,acq_sram_512x32,$(LP_RTL_DIR),$(LP_UNITS_DIR)/acq_sram_512x32,)

# The unit proofs must end in a counterexample on each wrong gate enable: one queue word's gate
# shut in the cycle of an abort, a case that no testbench run offers, and every macro's read gate
# opened on the write enable in place of the read enable. $(call lp_bad_unit,MODULE,SED_SCRIPT,RESET)
LP_B1_BAD_DIR := $(LP_DIR)/b1_equiv_bad
define lp_bad_unit
	@rm -rf $(LP_B1_BAD_DIR)/$(1) && mkdir -p $(LP_B1_BAD_DIR)/$(1)/rtl
	cp $(LP_RTL_DIR)/acq_clock_gate.sv $(LP_RTL_DIR)/$(1).sv $(LP_B1_BAD_DIR)/$(1)/rtl/
	sed -i -e $(2) $(LP_B1_BAD_DIR)/$(1)/rtl/$(1).sv
	! cmp -s $(LP_RTL_DIR)/$(1).sv $(LP_B1_BAD_DIR)/$(1)/rtl/$(1).sv
	@$(MAKE) --no-print-directory lp-unit-proof UNIT=$(1) UNIT_RTL=$(LP_B1_BAD_DIR)/$(1)/rtl UNIT_WORK=$(LP_B1_BAD_DIR)/$(1) \
	  UNIT_RESET="$(3)" > $(LP_B1_BAD_DIR)/$(1)/proof.log 2>&1 || true
	@grep "^equiv: " $(LP_B1_BAD_DIR)/$(1)/proof.log || true
	@grep -qx "equiv: FAIL, not equivalent" $(LP_B1_BAD_DIR)/$(1)/proof.log \
	  || { tail -20 $(LP_B1_BAD_DIR)/$(1)/proof.log; echo "lp: the proof of the wrong enable in $(1) did not end in a counterexample"; exit 1; }
	@echo "lp: the wrong gate enable in $(1) differs from B1's module, as it must"
endef
LP_BAD_QUEUE_SED := "s/^    assign word_load\[word\] = link_take & (write_pointer == POINTER_BITS.(word));$$/    assign word_load[word] = link_take \& (write_pointer == POINTER_BITS'(word)) \& ~(search_abort \&\& word == 5);/"
LP_BAD_READ_SED := "/u_read_gate (/,/);/s/^    .enable    (read_enable),$$/    .enable    (write_enable),/"
lp-b1-equiv-bad: $(LP_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call lp_bad_unit,acq_stream_port,$(LP_BAD_QUEUE_SED),rst_n: 0)
	$(call lp_bad_unit,acq_sram_512x32,$(LP_BAD_READ_SED),)
	@echo "lp: every wrong gate enable differs from B1's modules, as it must"
.PHONY: lp-b1-equiv lp-b1-equiv-run lp-b1-equiv-units lp-b1-equiv-bad lp-unit-proof

# The low-power revision must rebuild exactly as released: routed DEF by SHA-256, GDS by a digest
# without its dates
lp-rebuild-check: $(LP_RTL_DIR)/.done
	$(LP_MAKE) gds
	sha256sum --check runs/rebuild_lp_def.sha256
	@mkdir -p $(REBUILD_DIR)
	$(PYTHON) flow/gds_digest.py $(LP_DIR)/final.gds > $(REBUILD_DIR)/lp_gds.digest
	diff runs/rebuild_lp_gds.digest $(REBUILD_DIR)/lp_gds.digest
	@echo "rebuild: the low-power revision matches its released DEF and GDS"
.PHONY: lp-rebuild-check
