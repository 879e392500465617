# Revision M1 of the speed grade: metal-only change on the base with spares

M1_NAME := $(TOP)-fast-m1
M1_DIR := $(BUILD)/fast_m1
M1_RTL_DIR := $(M1_DIR)/rtl
M1_PATCH := eco/m1_late_count.patch
M1_CONFIG := signoff/$(M1_NAME).toml

# The base is the speed grade with the winning set's rule, its RTL and its routed database
M1_BASE_RTL_DIR := $(WIN_BUILD)/fast/rtl
M1_BASE_DIR := $(WIN_BUILD)/fast

# Patched copy of the speed grade's RTL: the patch must apply exactly, without fuzz
$(M1_RTL_DIR)/.done: $(M1_BASE_RTL_DIR)/.done $(M1_PATCH)
	@echo "m1: copying $(M1_BASE_RTL_DIR) to $(M1_RTL_DIR) and applying $(M1_PATCH)"
	rm -rf $(M1_RTL_DIR)
	mkdir -p $(M1_DIR)
	cp -r $(M1_BASE_RTL_DIR) $(M1_RTL_DIR)
	rm -f $(M1_RTL_DIR)/.done
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(M1_DIR) < $(M1_PATCH) \
	  || { echo "m1: $(M1_PATCH) does not apply to the speed grade's RTL"; rm -rf $(M1_RTL_DIR); exit 1; }
	touch $@
m1-rtl: $(M1_RTL_DIR)/.done
.PHONY: m1-rtl

# The ECO runs at a thread count of its own, so that its routing repeats
M1_THREADS := 8
M1_ECO_DIR := $(M1_DIR)/eco
M1_SPARE_SETTINGS := flow/settings/fast/place.tcl
M1_ECO_FILES = $(M1_RTL_DIR)/acq_late_count.sv eco/m1_eco_logic.sv
M1_ECO_SDC := constraints/fast/m1_eco.sdc

# Synthesis of the new logic onto the kinds of the spare cells alone
$(M1_ECO_DIR)/synth.inputs: $(M1_RTL_DIR)/.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(M1_ECO_FILES) $(M1_ECO_SDC) eco/spare_dont_use.py $(M1_SPARE_SETTINGS) $(SYNTH_SCRIPT) $(FLOW_LIB_SLOW)
$(M1_ECO_DIR)/m1_eco_logic.v: $(M1_ECO_DIR)/synth.inputs
	@echo "m1: synthesis of the new logic onto the spare kinds"
	SYNTH_TOP=m1_eco_logic SYNTH_OUT=$(M1_ECO_DIR)/synth SYNTH_THREADS=$(M1_THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW)" SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF)" \
	SYNTH_DONT_USE="$$($(PYTHON) eco/spare_dont_use.py --settings $(M1_SPARE_SETTINGS) --lib $(FLOW_LIB_SLOW))" \
	SYNTH_FILES="$(M1_ECO_FILES)" SYNTH_INCLUDES="" SYNTH_SDC="$(M1_ECO_SDC)" SDC_HELPER_DIR=/opt/signoff $(SYNTH_SDC_HOME) \
	$(SYNTH_RUN) > $(M1_ECO_DIR)/synth.log 2>&1 || { tail -20 $(M1_ECO_DIR)/synth.log; exit 1; }
	cp $(M1_ECO_DIR)/synth/m1_eco_logic.v $@
	@grep -A16 ' cells$$' $(M1_ECO_DIR)/synth/cell_usage.rpt
$(M1_ECO_DIR)/cells.tcl: $(M1_ECO_DIR)/m1_eco_logic.v eco/eco_netlist.py
	$(PYTHON) eco/eco_netlist.py $< --top m1_eco_logic --out $@

# The revision's database, unless this make is the one that checks it as a flow folder
ifneq ($(FLOW_DIR),$(M1_DIR))

# The ECO on the base's routed database: each new cell on a free spare, only the changed nets
# routed. The own checks read the base's floorplan log beside the revision's database.
M1_ECO_INPUTS = $(M1_BASE_DIR)/11_finish.odb $(M1_ECO_DIR)/cells.tcl eco/m1_eco.tcl flow/common.tcl flow/settings/common.tcl \
	flow/settings/global_route.tcl flow/settings/detail_route.tcl $(FAST_SDC) $(WIN_SDC) $(wildcard constraints/*.sdc) $(FLOW_MACRO_LIB)
$(M1_DIR)/11_finish.inputs: $(M1_ECO_DIR)/cells.tcl $(VIEWS_DIR)/.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(M1_ECO_INPUTS) THREADS=$(M1_THREADS) REACH=$(M1_REACH)
$(M1_DIR)/11_finish.odb: $(M1_DIR)/11_finish.inputs
	@echo "m1: ECO on $(M1_BASE_DIR)/11_finish.odb"
	FLOW_OUT=$(M1_BASE_DIR) FLOW_THREADS=$(M1_THREADS) FLOW_SDC="$(FAST_SDC) $(WIN_SDC)" FLOW_LEVEL=fast \
	ECO_OUT=$(M1_DIR) ECO_CELLS=$(M1_ECO_DIR)/cells.tcl ECO_REACH=$(M1_REACH) \
	  $(PNR) -threads $(M1_THREADS) -no_splash -exit eco/m1_eco.tcl > $(M1_DIR)/m1_eco.log 2>&1 \
	  || { grep "^eco: " $(M1_DIR)/m1_eco.log | tail -5; tail -5 $(M1_DIR)/m1_eco.log; exit 1; }
	@grep "^eco: " $(M1_DIR)/m1_eco.log | grep -v " on spare_" || true
	$(PYTHON) flow/check_log.py $(M1_DIR)/m1_eco.log $(STOP_LIST)
	cp $(M1_DIR)/final.def $(M1_DIR)/11_finish.def
	cp $(FAST_DIR)/2_floorplan.log $(M1_DIR)/2_floorplan.log

# Reach of the mapping, um: a spare farther than this from its cell's pull stops the ECO
M1_REACH := 400

# M1's synthesized RTL with the new registers named after the spare flops that hold them, which
# sign-off's equivalence check compares with the revision's netlist
$(M1_DIR)/1_synth_named.v: $(M1_DIR)/11_finish.odb $(M1_DIR)/1_synth.v eco/register_names.py
	$(PYTHON) eco/register_names.py $(M1_DIR)/1_synth.v --names $(M1_DIR)/m1_registers.txt --out $@

$(M1_DIR)/final.gds: $(M1_DIR)/11_finish.odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(M1_DIR)/final.def --tech $(GDS_TECH) \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(FLOW_MACRO_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(TOP) --out $@

endif

# Synthesis of M1's whole RTL, the reference of sign-off's equivalence check
M1_MAKE = $(FAST_MAKE) FLOW_DIR=$(M1_DIR) DESIGN_JSON=designs/$(M1_NAME).json SIGNOFF_CONFIG=$(M1_CONFIG) \
	REVISION=fast-m1 SIGNOFF_NAME=$(M1_NAME) LAYOUT_IMAGE=runs/fast_m1_layout.png NETLIST=$(M1_DIR)/final.v \
	CHECKS_BUILD=$(M1_DIR)/checks EARLY_OUT=$(BUILD)/ci/fast_m1_early FLOW_GIVEN=11_finish

# The base, the revision's synthesis and the ECO, to GDS
m1-eco: $(M1_RTL_DIR)/.done
	$(MAKE) --no-print-directory win-fast
	$(M1_MAKE) $(M1_DIR)/1_synth.v
	$(MAKE) --no-print-directory $(M1_DIR)/final.gds $(M1_DIR)/1_synth_named.v
.PHONY: m1-eco

# The mapping must stop when no spare of a kind lies within reach
m1-eco-bad: $(M1_ECO_DIR)/cells.tcl
	@mkdir -p $(M1_DIR)/bad_reach
	@if FLOW_OUT=$(M1_BASE_DIR) FLOW_THREADS=$(M1_THREADS) FLOW_SDC="$(FAST_SDC) $(WIN_SDC)" FLOW_LEVEL=fast \
	    ECO_OUT=$(M1_DIR)/bad_reach ECO_CELLS=$(M1_ECO_DIR)/cells.tcl ECO_REACH=5 \
	    $(PNR) -threads $(M1_THREADS) -no_splash -exit eco/m1_eco.tcl > $(M1_DIR)/bad_reach/eco.log 2>&1; then \
	  echo "m1: the ECO ran with a reach of 5 um"; exit 1; fi
	grep "eco: no free spare .* within 5 um of" $(M1_DIR)/bad_reach/eco.log
	@echo "m1: the mapping stops when no spare lies within reach, as it must"
.PHONY: m1-eco-bad

# Proofs of M1's function, unit by unit. The patch changes only the dump unit and adds the count
# that it instantiates, so every other module is the speed grade's, file for file.
M1_CHANGED := acq_dump.sv acq_late_count.sv
m1-fast-same: $(M1_RTL_DIR)/.done
	@for file in $(notdir $(wildcard $(M1_BASE_RTL_DIR)/*.sv)); do \
	  case " $(M1_CHANGED) " in *" $$file "*) continue ;; esac; \
	  cmp -s $(M1_BASE_RTL_DIR)/$$file $(M1_RTL_DIR)/$$file || { echo "m1: $$file differs from the speed grade's"; exit 1; }; \
	done
	@for file in $(notdir $(wildcard $(M1_RTL_DIR)/*.sv)); do \
	  case " $(M1_CHANGED) $(notdir $(wildcard $(M1_BASE_RTL_DIR)/*.sv)) " in *" $$file "*) ;; *) echo "m1: $$file is new and unproved"; exit 1 ;; esac; \
	done
	@echo "m1: every module but $(M1_CHANGED) is the speed grade's, file for file"

# The comparison must fail on a module that the patch would change outside the dump unit
m1-fast-same-bad: $(M1_RTL_DIR)/.done
	@rm -rf $(M1_DIR)/bad_same && mkdir -p $(M1_DIR)/bad_same
	cp -r $(M1_RTL_DIR) $(M1_DIR)/bad_same/rtl
	sed -i -e '$$a // changed' $(M1_DIR)/bad_same/rtl/acq_stream_port.sv
	@if $(MAKE) --no-print-directory m1-fast-same M1_RTL_DIR=$(M1_DIR)/bad_same/rtl > $(M1_DIR)/bad_same/run.log 2>&1; then \
	  echo "m1: the comparison passed a changed stream port"; exit 1; fi
	grep "m1: acq_stream_port.sv differs from the speed grade's" $(M1_DIR)/bad_same/run.log
	@echo "m1: the comparison fails on a changed module, as it must"
.PHONY: m1-fast-same m1-fast-same-bad

# Synthesize the dump unit from the given files and prove its netlist against other RTL:
# $(call m1_unit_proof,WORK,NETLIST_FILES,REFERENCE_FILES,RESET)
define m1_unit_proof
	@mkdir -p $(1)
	@echo "m1: synthesis of acq_dump from $(2)"
	SYNTH_TOP=acq_dump SYNTH_OUT=$(1)/synth SYNTH_THREADS=$(M1_THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" \
	SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(2)" SYNTH_INCLUDES="" \
	SYNTH_SDC="$(FAST_SYNTH_SDC)" SDC_HELPER_DIR=/opt/signoff $(FAST_HOME) \
	$(SYNTH_RUN) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@echo "m1: proving that netlist against $(3)$(if $(4), from reset, with registers matched)"
	$(MAKE) --no-print-directory fast-b1-equiv-run TOP=acq_dump RTL_FILES="$(3)" THREADS=$(M1_THREADS) \
	  EQUIV_CLOCK=clk EQUIV_REMOVE= EQUIV_TIE_LOW= EQUIV_CONSTANTS= EQUIV_RESET="$(4)" \
	  FAST_EQUIV_NETLIST=$(1)/synth/acq_dump.v FAST_EQUIV_WORK=$(1)/work FAST_EQUIV_STAGES=$(1)/synth/stages
endef

# M1's dump unit equals the speed grade's from reset, once the field is masked: the copy sends 0
# in status 0 bits 29:24, while its count registers stay in place and are never read. The
# unmasked unit is proved against M1's own RTL with its registers matched.
M1_PROOF_DIR := $(M1_DIR)/proofs
M1_MASK_SED := "s/send_aborted ? 6'd0 : late_windows/6'd0/"
M1_UNIT_FILES = $(M1_RTL_DIR)/acq_late_count.sv $(M1_RTL_DIR)/acq_dump.sv
m1-equiv-units: $(M1_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call m1_unit_proof,$(M1_PROOF_DIR)/own,$(M1_UNIT_FILES),$(M1_UNIT_FILES),)
	@rm -rf $(M1_PROOF_DIR)/masked/rtl && mkdir -p $(M1_PROOF_DIR)/masked/rtl
	cp $(M1_UNIT_FILES) $(M1_PROOF_DIR)/masked/rtl/
	sed -i -e $(M1_MASK_SED) $(M1_PROOF_DIR)/masked/rtl/acq_dump.sv
	! cmp -s $(M1_RTL_DIR)/acq_dump.sv $(M1_PROOF_DIR)/masked/rtl/acq_dump.sv
	grep -q "u_late_count" $(M1_PROOF_DIR)/masked/rtl/acq_dump.sv
	$(call m1_unit_proof,$(M1_PROOF_DIR)/masked,$(M1_PROOF_DIR)/masked/rtl/acq_late_count.sv $(M1_PROOF_DIR)/masked/rtl/acq_dump.sv,$(M1_BASE_RTL_DIR)/acq_dump.sv,rst_n: 0)
	@echo "m1: the dump unit equals M1's RTL, and the speed grade's with the field masked"

# The wrong changes, each applied to a copy of M1's two changed files and proved against M1's RTL
# with registers matched, where they differ in the first frame: the count on the wrong condition
# (a window that stays pending beside a dump start no longer counts), and the field sent in an
# aborted packet. $(call m1_bad_unit,NAME,FILE,SED_SCRIPT)
define m1_bad_unit
	@rm -rf $(M1_PROOF_DIR)/bad_$(1) && mkdir -p $(M1_PROOF_DIR)/bad_$(1)/rtl
	cp $(M1_UNIT_FILES) $(M1_PROOF_DIR)/bad_$(1)/rtl/
	sed -i -e $(3) $(M1_PROOF_DIR)/bad_$(1)/rtl/$(2)
	! cmp -s $(M1_RTL_DIR)/$(2) $(M1_PROOF_DIR)/bad_$(1)/rtl/$(2)
	@$(MAKE) --no-print-directory m1-unit-proof M1_PROOF_WORK=$(M1_PROOF_DIR)/bad_$(1) \
	  M1_PROOF_NETLIST_FILES="$(M1_PROOF_DIR)/bad_$(1)/rtl/acq_late_count.sv $(M1_PROOF_DIR)/bad_$(1)/rtl/acq_dump.sv" \
	  > $(M1_PROOF_DIR)/bad_$(1)/proof.log 2>&1 || true
	@grep "^equiv: " $(M1_PROOF_DIR)/bad_$(1)/proof.log || true
	@grep -qx "equiv: FAIL, not equivalent" $(M1_PROOF_DIR)/bad_$(1)/proof.log \
	  || { tail -20 $(M1_PROOF_DIR)/bad_$(1)/proof.log; echo "m1: the proof of the wrong change $(1) did not end in a counterexample"; exit 1; }
	@echo "m1: the wrong change $(1) differs from M1's RTL, as it must"
endef
m1-unit-proof:
	$(call m1_unit_proof,$(M1_PROOF_WORK),$(M1_PROOF_NETLIST_FILES),$(M1_UNIT_FILES),)
M1_BAD_CONDITION_SED := "s/^  assign late = dump_pending \& (~pending_seen | dump_start);$$/  assign late = dump_pending \& ~pending_seen;/"
M1_BAD_ABORTED_SED := "s/send_aborted ? 6'd0 : late_windows/late_windows/"
m1-equiv-bad: $(M1_RTL_DIR)/.done $(VIEWS_DIR)/.done
	$(call m1_bad_unit,condition,acq_late_count.sv,$(M1_BAD_CONDITION_SED))
	$(call m1_bad_unit,aborted_field,acq_dump.sv,$(M1_BAD_ABORTED_SED))
	@echo "m1: both wrong changes differ from M1's RTL, as they must"
.PHONY: m1-equiv-units m1-equiv-bad m1-unit-proof

# Spare cells of M1's database: every spare that the ECO left alone as the base has it, and the
# used ones listed
m1-spare-check: $(M1_DIR)/11_finish.odb
	$(PYTHON) flow/check_spares.py --placed $(FAST_DIR)/7_detail_place.def --routed $(M1_DIR)/final.def \
	  --base $(M1_BASE_DIR)/final.def --min-spares $(FAST_MIN_SPARES) | tee $(M1_DIR)/spares.rpt
	sed -n 's/^check_spares: used \([^ ]*\) .*/\1/p' $(M1_DIR)/spares.rpt > $(M1_DIR)/spares_used.txt

# Picture of M1's spare clusters, the used spares in red, for the record
m1-picture: m1-spare-check
	$(PYTHON) flow/spare_picture.py --def $(M1_DIR)/final.def --used $(M1_DIR)/spares_used.txt \
	  --lef $(FLOW_MACRO_LEF) --out runs/fast_m1_spares.png --width 900
.PHONY: m1-spare-check m1-picture

# The loop before and after the ECO: the base's routed database, then M1's
m1-loop:
	$(WIN_fast_MAKE) loop-report LOOP_STAGE=11_finish
	$(M1_MAKE) loop-report LOOP_STAGE=11_finish
.PHONY: m1-loop

# The project's own checks on M1's database, its benches and its proofs
m1-own:
	$(M1_MAKE) own-checks
	$(MAKE) --no-print-directory m1-loop m1-spare-check m1-eco-bad
	$(MAKE) --no-print-directory m1-sim m1-sim-bad m1-sim-late m1-sim-late-bad
	$(MAKE) --no-print-directory m1-fast-same m1-fast-same-bad m1-equiv-units m1-equiv-bad
.PHONY: m1-own

# Sign-off of M1 after the base's, then the project's own checks
m1-signoff: m1-eco
	$(SIGNOFF) run $(M1_CONFIG)
	$(MAKE) --no-print-directory m1-own
.PHONY: m1-signoff

# What CI runs for M1: its benches with the late field's rule and the unit check, with their bad
# inputs, and its proofs with the wrong changes
m1-ci:
	$(MAKE) --no-print-directory m1-sim m1-sim-bad m1-sim-late m1-sim-late-bad
	$(MAKE) --no-print-directory m1-fast-same m1-fast-same-bad m1-equiv-units m1-equiv-bad
.PHONY: m1-ci

# Hand-off views of M1 from its database
fast-m1-handoff: m1-eco
	$(M1_MAKE) handoff FLOW_SDC='$$(SDC_FUNC) $(WIN_SDC)'
.PHONY: fast-m1-handoff

# M1 must rebuild exactly as recorded: routed DEF by SHA-256, GDS by a digest without its dates
m1-rebuild-check: m1-eco
	sha256sum --check runs/rebuild_fast_m1_def.sha256
	@mkdir -p $(REBUILD_DIR)
	$(PYTHON) flow/gds_digest.py $(M1_DIR)/final.gds > $(REBUILD_DIR)/fast_m1_gds.digest
	diff runs/rebuild_fast_m1_gds.digest $(REBUILD_DIR)/fast_m1_gds.digest
	@echo "rebuild: M1 matches its recorded DEF and GDS"
.PHONY: m1-rebuild-check
