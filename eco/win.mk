# Winning set's rule on every level's routed database

WIN_PATCH := eco/win_rule.patch
WIN_SDC := constraints/win/func.sdc

# The ECO runs at a thread count of its own, so that its routing repeats
WIN_THREADS := 4

# Register pins whose cones the rule changes, as REGISTER:PIN of the synthesized netlist
WIN_PINS := u_dump.packet_win:D

WIN_ECO_SETTINGS := $(foreach stage,detail_place global_route detail_route finish,flow/settings/$(stage).tcl)

# The rule's RTL of a level: $(call win_rtl,LEVEL,BASE_RTL_DIR,BASE_RTL_STAMP)
define win_rtl
$(WIN_BUILD)/$(1)/rtl/.done: $(3) $(WIN_PATCH)
	@echo "win: copying $(2) to $(WIN_BUILD)/$(1)/rtl and applying $(WIN_PATCH)"
	rm -rf $(WIN_BUILD)/$(1)/rtl
	mkdir -p $(WIN_BUILD)/$(1)
	cp -r $(2) $(WIN_BUILD)/$(1)/rtl
	rm -f $(WIN_BUILD)/$(1)/rtl/.done
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(WIN_BUILD)/$(1) < $(WIN_PATCH) \
	  || { echo "win: $(WIN_PATCH) does not apply to $(2)"; rm -rf $(WIN_BUILD)/$(1)/rtl; exit 1; }
	touch $$@
win-$(1)-rtl: $(WIN_BUILD)/$(1)/rtl/.done
.PHONY: win-$(1)-rtl
endef

# A0 from rtl/, B1 (whose RTL the compact derivative carries), the low-power revision and the speed
# grade each from its own patched copy
$(eval $(call win_rtl,a0,rtl,$(wildcard rtl/*.sv)))
$(eval $(call win_rtl,b1,$(B1_RTL_DIR),$(B1_RTL_DIR)/.done))
$(eval $(call win_rtl,lp,$(LP_RTL_DIR),$(LP_RTL_DIR)/.done))
$(eval $(call win_rtl,fast,$(FAST_RTL_DIR),$(FAST_RTL_DIR)/.done))

# Each level's RTL with the rule is its own but for the dump unit, which is the same file in every
# level, so the proofs of each level's own RTL carry over
win-same: $(foreach level,a0 b1 lp fast,$(WIN_BUILD)/$(level)/rtl/.done)
	@for pair in a0:rtl b1:$(B1_RTL_DIR) lp:$(LP_RTL_DIR) fast:$(FAST_RTL_DIR); do \
	  level=$${pair%%:*}; base=$${pair#*:}; \
	  test "$$(cd $$base && ls *.sv)" = "$$(cd $(WIN_BUILD)/$$level/rtl && ls *.sv)" \
	    || { echo "win: $$level has other files than $$base"; exit 1; }; \
	  for file in $$(cd $$base && ls *.sv); do \
	    [ $$file = acq_dump.sv ] && continue; \
	    cmp -s $$base/$$file $(WIN_BUILD)/$$level/rtl/$$file || { echo "win: $$level's $$file differs from $$base"; exit 1; }; \
	  done; \
	  cmp -s $(WIN_BUILD)/a0/rtl/acq_dump.sv $(WIN_BUILD)/$$level/rtl/acq_dump.sv \
	    || { echo "win: $$level's dump unit differs from A0's with the rule"; exit 1; }; \
	  ! cmp -s $$base/acq_dump.sv $(WIN_BUILD)/$$level/rtl/acq_dump.sv || { echo "win: $$level's dump unit lacks the rule"; exit 1; }; \
	  echo "win: $$level is $$base but for the dump unit with the rule"; \
	done
.PHONY: win-same

# The flow's own targets on a level's database with the rule, as flow folders whose routed stage is
# given: own checks, views and pictures. The makes after each name are the level's own.
WIN_GIVEN = FLOW_DIR=$(WIN_BUILD)/$(1) NETLIST=$(WIN_BUILD)/$(1)/final.v CHECKS_BUILD=$(WIN_BUILD)/$(1)/checks \
	EARLY_OUT=$(BUILD)/ci/win_$(1)_early FLOW_GIVEN=11_finish
WIN_a0_MAKE = $(MAKE) --no-print-directory $(call WIN_GIVEN,a0) DESIGN_JSON=design.json
# B1's own ECO put its three new flops on scan chain 7 of A0's balanced chains (721 flops), since an
# ECO's new flops join existing chains, so B1's chains may spread by 2 + 3 flops
WIN_b1_MAKE = $(MAKE) --no-print-directory $(call WIN_GIVEN,b1) DESIGN_JSON=designs/$(B1_NAME).json \
	SIGNOFF_CONFIG=$(B1_SIGNOFF_CONFIG) REVISION=b1 SIGNOFF_NAME=$(B1_NAME) LAYOUT_IMAGE=$(WIN_BUILD)/b1/layout.png \
	FLOOR_TARGETS="--start-utilization 46 --aspect 1.4 --max-utilization 60 --chain-spread 5"
WIN_compact_MAKE = $(COMPACT_MAKE) $(call WIN_GIVEN,compact) DESIGN_JSON=designs/$(COMPACT_NAME).json
WIN_lp_MAKE = $(LP_MAKE) $(call WIN_GIVEN,lp) DESIGN_JSON=designs/$(LP_NAME).json
WIN_fast_MAKE = $(FAST_MAKE) $(call WIN_GIVEN,fast) DESIGN_JSON=designs/$(FAST_NAME).json

# The ECO of one level: $(call win_layout,LEVEL,BASE_DIR,RTL,LEVEL_SDC,FLOW_LEVEL,BASE_BUILD,PLAN_DIR)
# BASE_DIR holds the level's routed database, RTL names the rule's RTL folder, BASE_BUILD is the
# command that brings the base up to date, and PLAN_DIR holds the floorplan log of the base. The ECO's rules stand only in the make that runs
# it, not in the makes that check its folder as a flow folder.
define win_layout
ifeq ($(filter $(WIN_BUILD)/%,$(FLOW_DIR)),)
$(WIN_BUILD)/$(1)/cone.tcl: $(WIN_BUILD)/$(1)/1_synth.v eco/win_cone.py $(VIEWS_DIR)/.done
	$(PYTHON) eco/win_cone.py $$< --top $(TOP) --lib $(FLOW_LIB_SLOW) --lib $(FLOW_MACRO_LIB) \
	  $(foreach pin,$(WIN_PINS),--pin $(pin)) --out $$@

$(WIN_BUILD)/$(1)/11_finish.inputs: $(WIN_BUILD)/$(1)/cone.tcl $(VIEWS_DIR)/.done FORCE
	@$(PYTHON) flow/stamp.py $$@ $(2)/11_finish.odb $(WIN_BUILD)/$(1)/cone.tcl eco/win_eco.tcl $(WIN_ECO_SETTINGS) \
	  $(FLOW_COMMON) $(4) $(WIN_SDC) $(foreach level,$(5),$(wildcard flow/settings/$(level)/*.tcl)) \
	  THREADS=$(WIN_THREADS) LEVEL="$(5)"
$(WIN_BUILD)/$(1)/11_finish.odb: $(WIN_BUILD)/$(1)/11_finish.inputs
	@echo "win: ECO on $(2)/11_finish.odb"
	ECO_BASE=$(2)/11_finish.odb ECO_OUT=$(WIN_BUILD)/$(1) ECO_CONE=$(WIN_BUILD)/$(1)/cone.tcl \
	FLOW_THREADS=$(WIN_THREADS) FLOW_SDC="$(4) $(WIN_SDC)" FLOW_LEVEL="$(5)" \
	  $(PNR) -threads $(WIN_THREADS) -no_splash -exit eco/win_eco.tcl > $(WIN_BUILD)/$(1)/win_eco.log 2>&1 \
	  || { grep "^eco: " $(WIN_BUILD)/$(1)/win_eco.log | tail -5; tail -20 $(WIN_BUILD)/$(1)/win_eco.log; exit 1; }
	@grep "^eco: " $(WIN_BUILD)/$(1)/win_eco.log || true
	$(PYTHON) flow/check_log.py $(WIN_BUILD)/$(1)/win_eco.log $(STOP_LIST)
	cp $(WIN_BUILD)/$(1)/final.def $(WIN_BUILD)/$(1)/11_finish.def
	cp $(7)/2_floorplan.log $(WIN_BUILD)/$(1)/2_floorplan.log

$(WIN_BUILD)/$(1)/final.gds: $(WIN_BUILD)/$(1)/11_finish.odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(WIN_BUILD)/$(1)/final.def --tech $(GDS_TECH) \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(FLOW_MACRO_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(TOP) --out $$@
endif

# The base, the rule's synthesis in the level's own settings, and the ECO, to GDS
win-$(1): $(WIN_BUILD)/$(3)/rtl/.done
	$(6)
	$$(WIN_$(1)_MAKE) $(WIN_BUILD)/$(1)/1_synth.v
	$(MAKE) --no-print-directory $(WIN_BUILD)/$(1)/final.gds

# The project's own checks on the level's database with the rule
win-$(1)-own: win-$(1)
	$$(WIN_$(1)_MAKE) own-checks

# Hand-off views of the level with the rule, in build/win/LEVEL/handoff, with the compare's two
# cycles in the constraints of mode func
win-$(1)-handoff: win-$(1)
	$$(WIN_$(1)_MAKE) handoff FLOW_SDC='$$$$(SDC_FUNC) $(WIN_SDC)'
.PHONY: win-$(1) win-$(1)-own win-$(1)-handoff
endef

$(eval $(call win_layout,a0,$(BUILD)/flow,a0,$(SDC_FUNC),,$(MAKE) --no-print-directory gds,$(BUILD)/flow))
$(eval $(call win_layout,b1,$(B1_DIR),b1,$(SDC_FUNC),,$(MAKE) --no-print-directory b1,$(BUILD)/flow))
$(eval $(call win_layout,compact,$(COMPACT_DIR),b1,$(SDC_FUNC),compact,$$(COMPACT_MAKE) gds,$(COMPACT_DIR)))
$(eval $(call win_layout,lp,$(LP_DIR),lp,$(SDC_FUNC),compact lp,$$(LP_MAKE) gds,$(LP_DIR)))
$(eval $(call win_layout,fast,$(FAST_DIR),fast,$(FAST_SDC),fast,$$(FAST_MAKE) gds,$(FAST_DIR)))

# Equivalence of a level's ECO netlist with its RTL with the rule, as sign-off's equiv does it
WIN_a0_RTL_FILES := $(patsubst rtl/%,$(WIN_BUILD)/a0/rtl/%,$(RTL_FILES))
win-a0-equiv: $(WIN_BUILD)/a0/11_finish.odb
	@start=$$(date +%s); \
	$(call equiv_run,$(WIN_BUILD)/a0/final.v,$(WIN_BUILD)/a0/equiv,$(WIN_BUILD)/a0/synth/stages); \
	echo "win: the proof of a0 took $$(( $$(date +%s) - start )) s"
win-a0-equiv: private RTL_FILES = $(WIN_a0_RTL_FILES)
win-a0-equiv: private THREADS := $(WIN_THREADS)

# A copy of A0's ECO netlist with one cone gate changed to a twin of other function on the same
# pins. Only a counterexample passes, since a proof that runs out of search also fails.
win-a0-equiv-bad: $(WIN_BUILD)/a0/11_finish.odb eco/win_twin.py
	@mkdir -p $(WIN_BUILD)/a0/equiv_bad
	@set -e; gate=$$($(PYTHON) eco/win_twin.py --cone $(WIN_BUILD)/a0/cone.tcl \
	  --netlist $(WIN_BUILD)/a0/final.v --lib $(FLOW_LIB_SLOW)); \
	set -- $$gate; \
	echo "win: changing $$1 from $$2 to $$3"; \
	sed -e "s/^\( *\)$$2 \\\\$$1 /\1$$3 \\\\$$1 /" \
	  $(WIN_BUILD)/a0/final.v > $(WIN_BUILD)/a0/equiv_bad/final.v; \
	test "$$(grep -c "^ *$$3 \\\\$$1 " $(WIN_BUILD)/a0/equiv_bad/final.v)" = 1 \
	  || { echo "win: the copy does not hold $$1 as $$3"; exit 1; }
	@log=$(WIN_BUILD)/a0/equiv_bad/equiv.log; start=$$(date +%s); \
	echo "win: proving the changed netlist against the RTL with the rule, log $$log"; \
	$(call equiv_run,$(WIN_BUILD)/a0/equiv_bad/final.v,$(WIN_BUILD)/a0/equiv_bad/work,$(WIN_BUILD)/a0/synth/stages) > $$log 2>&1 || true; \
	echo "win: the proof of the changed netlist took $$(( $$(date +%s) - start )) s"; \
	grep "^equiv: " $$log || true; \
	if grep -qx "equiv: FAIL, not equivalent" $$log; then \
	  echo "win: the changed netlist differs from the RTL with the rule, as it must"; \
	else \
	  tail -20 $$log; echo "win: the proof of the changed netlist did not end in a counterexample"; exit 1; \
	fi
win-a0-equiv-bad: private RTL_FILES = $(WIN_a0_RTL_FILES)
win-a0-equiv-bad: private THREADS := $(WIN_THREADS)
.PHONY: win-a0-equiv win-a0-equiv-bad

# Every level's database with the rule must rebuild as recorded: routed DEF by SHA-256, GDS by a
# digest without its dates
WIN_LEVELS := a0 b1 compact lp fast
win-rebuild-check: $(foreach level,$(WIN_LEVELS),$(WIN_BUILD)/$(level)/final.gds)
	sha256sum --check runs/rebuild_win_def.sha256
	@mkdir -p $(REBUILD_DIR)
	$(PYTHON) flow/gds_digest.py $(foreach level,$(WIN_LEVELS),$(WIN_BUILD)/$(level)/final.gds) > $(REBUILD_DIR)/win_gds.digest
	diff runs/rebuild_win_gds.digest $(REBUILD_DIR)/win_gds.digest
	@echo "rebuild: every level with the winning set's rule matches its recorded DEF and GDS"
.PHONY: win-rebuild-check
