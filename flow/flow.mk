# Layout flow

FLOW_DIR := $(BUILD)/flow
DESIGN_JSON ?= designs/base/chinaberry_acq.json

# A derivative level reads its own settings after the block's, from flow/settings/LEVEL, for each
# level that it follows in turn
FLOW_LEVEL ?=
export FLOW_LEVEL
LEVEL_SETTINGS := $(foreach level,$(FLOW_LEVEL),$(sort $(wildcard flow/settings/$(level)/*.tcl)))

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
export FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export FLOW_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export FLOW_LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FLOW_LIB_FAST := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FLOW_RC := $(PLATFORM_DIR)/setRC.tcl
export FLOW_TRACKS := $(PLATFORM_DIR)/make_tracks.tcl

# Run-time copies of the SRAM views
VIEWS_DIR := $(FLOW_DIR)/views
export FLOW_MACRO_LEF := $(VIEWS_DIR)/$(SRAM).lef
export FLOW_MACRO_LIB := $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

# Design and constraints
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))' 2>/dev/null)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_SYNTH ?= $(SDC_FUNC)
SDC_FILES := $(wildcard constraints/*.sdc)
export FLOW_TOP := $(TOP)
export FLOW_OUT := $(FLOW_DIR)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_NETLIST := $(FLOW_DIR)/1_synth.v

# Scripts that only a level's settings read
LEVEL_SCRIPTS ?=
FLOW_COMMON := flow/common.tcl flow/settings/common.tcl $(SDC_FILES) $(FLOW_MACRO_LEF) $(FLOW_MACRO_LIB) $(LEVEL_SETTINGS) $(LEVEL_SCRIPTS)
STOP_LIST := tools/stop_messages.txt

.PHONY: synth floorplan pdn scan_replace place scan_stitch detail_place cts global_route detail_route finish flow flow-check flow-image units FORCE
FORCE:

$(VIEWS_DIR)/.done: flow/sram_views.py
	$(PYTHON) flow/sram_views.py --lef $(SRAM_DIR)/lef/$(SRAM).lef --lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --out $(VIEWS_DIR)
	touch $@
$(FLOW_MACRO_LEF) $(FLOW_MACRO_LIB): $(VIEWS_DIR)/.done

# Synthesis
$(FLOW_DIR)/1_synth.inputs: $(VIEWS_DIR)/.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES) $(FLOW_MACRO_LIB) TOP=$(TOP)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	@echo "flow: synthesis of $(TOP), $(words $(RTL_FILES)) files"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(FLOW_DIR)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" \
	SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC="$(SDC_SYNTH)" SDC_HELPER_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -40 $(FLOW_DIR)/1_synth.log; exit 1; }
	cp $(FLOW_DIR)/synth/$(TOP).v $@
	$(PYTHON) flow/unit_cells.py --netlist $@ --lib $(FLOW_LIB_SLOW) --lib $(FLOW_MACRO_LIB) --out $(FLOW_DIR)/1_synth_units.rpt

# Cells the synthesis leaves to the layout: scan twins come with scan replacement
SYNTH_DONT_USE := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*

# One layout stage: name, script, the stage before. A stage that a level lists in FLOW_GIVEN,
# such as a revision's database that an ECO stage makes, is taken as it stands.
FLOW_GIVEN ?=
define layout_stage
ifneq ($(filter $(1),$(FLOW_GIVEN)),)
$(FLOW_DIR)/$(1).odb:
	@test -f $$@ || { echo "flow: $$@ is given to this level, and missing"; exit 1; }
else
$(FLOW_DIR)/$(1).inputs: $(3) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(3) flow/$(2).tcl flow/settings/$(2).tcl $(FLOW_COMMON)
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@echo "flow: $(2)"
	$(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep "^flow: " $(FLOW_DIR)/$(1).log || true
	$(PYTHON) flow/check_log.py $(FLOW_DIR)/$(1).log $(STOP_LIST)
endif
$(2): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call layout_stage,2_floorplan,floorplan,$(FLOW_DIR)/1_synth.v))
$(eval $(call layout_stage,3_pdn,pdn,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan_replace,scan_replace,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_place,place,$(FLOW_DIR)/4_scan_replace.odb))
$(eval $(call layout_stage,6_scan_stitch,scan_stitch,$(FLOW_DIR)/5_place.odb))
$(eval $(call layout_stage,7_detail_place,detail_place,$(FLOW_DIR)/6_scan_stitch.odb))

synth: $(FLOW_DIR)/1_synth.v
flow: detail_place

# Picture of the placed design
$(FLOW_DIR)/7_detail_place.png: $(FLOW_DIR)/7_detail_place.odb flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/7_detail_place.def IMAGE_OUT=$@ IMAGE_WIDTH=2400 $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/7_detail_place_image.log 2>&1 || { tail -20 $(FLOW_DIR)/7_detail_place_image.log; exit 1; }
flow-image: $(FLOW_DIR)/7_detail_place.png

# Floorplan and scan check of the placed design, against the outline targets of the level
FLOOR_TARGETS ?= --start-utilization 46 --aspect 1.4 --max-utilization 60
FLOOR_CHECK = $(PYTHON) flow/check_floorplan.py --lef $(FLOW_CELL_LEF) --lef $(FLOW_MACRO_LEF) $(FLOOR_TARGETS) \
	--settings flow/settings/common.tcl --settings flow/settings/floorplan.tcl --settings flow/settings/scan_stitch.tcl \
	$(foreach stage,floorplan scan_stitch,$(addprefix --settings ,$(filter %/$(stage).tcl,$(LEVEL_SETTINGS))))
flow-check: $(FLOW_DIR)/7_detail_place.odb
	$(FLOOR_CHECK) --def $(FLOW_DIR)/7_detail_place.def --floorplan-log $(FLOW_DIR)/2_floorplan.log --config $(SIGNOFF_CONFIG)

# The same check on the routed design
flow-check-final: $(FLOW_DIR)/11_finish.odb
	$(FLOOR_CHECK) --routed --def $(FLOW_DIR)/final.def --floorplan-log $(FLOW_DIR)/2_floorplan.log --config $(SIGNOFF_CONFIG)
.PHONY: flow-check-final

# Equivalence of the placed netlist with the RTL
flow-equiv: $(FLOW_DIR)/7_detail_place.odb
	$(call equiv_run,$(FLOW_DIR)/7_detail_place.v,$(FLOW_DIR)/equiv,$(FLOW_DIR)/synth/stages)
.PHONY: flow-equiv

# Equivalence of the routed netlist with the RTL
flow-equiv-final: $(FLOW_DIR)/11_finish.odb
	$(call equiv_run,$(FLOW_DIR)/final.v,$(FLOW_DIR)/equiv_final,$(FLOW_DIR)/synth/stages)
.PHONY: flow-equiv-final

# The floorplan check must fail on a placed design with a turned macro
flow-check-bad: $(FLOW_DIR)/7_detail_place.odb
	sed -e '/^    - u_coh0.u_sram /s/ FS ;/ N ;/' $(FLOW_DIR)/7_detail_place.def > $(FLOW_DIR)/bad_floorplan.def
	if $(FLOOR_CHECK) --def $(FLOW_DIR)/bad_floorplan.def > $(FLOW_DIR)/bad_floorplan.log; then \
		echo "flow: the floorplan check passed a turned macro"; exit 1; fi
	grep "FAIL  u_coh0.u_sram is R0 in the north row" $(FLOW_DIR)/bad_floorplan.log
	@echo "flow: the floorplan check fails on the turned macro, as it must"
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.1); $$8 = int($$8 * 1.1) } { print }' $(FLOW_DIR)/7_detail_place.def > $(FLOW_DIR)/bad_outline.def
	if $(FLOOR_CHECK) --def $(FLOW_DIR)/bad_outline.def --config $(SIGNOFF_CONFIG) > $(FLOW_DIR)/bad_outline.log; then \
		echo "flow: the floorplan check passed a die 10 % wider and taller"; exit 1; fi
	grep "FAIL  die .* against the limit's goal" $(FLOW_DIR)/bad_outline.log
	@echo "flow: the floorplan check fails on the larger die, as it must"
	awk '/^DIEAREA/ { east = $$7 - 2000 } /^    - scan_en / { pin = 1 } pin && /PLACED/ { sub(/PLACED \( [0-9]+ /, "PLACED ( " east " "); pin = 0 } { print }' \
	  $(FLOW_DIR)/7_detail_place.def > $(FLOW_DIR)/bad_scan_pin.def
	! cmp -s $(FLOW_DIR)/7_detail_place.def $(FLOW_DIR)/bad_scan_pin.def
	if $(FLOOR_CHECK) --def $(FLOW_DIR)/bad_scan_pin.def > $(FLOW_DIR)/bad_scan_pin.log; then \
		echo "flow: the floorplan check passed scan_en moved out of its span"; exit 1; fi
	grep "FAIL  34 scan pins on the south edge" $(FLOW_DIR)/bad_scan_pin.log
	@echo "flow: the floorplan check fails on scan_en outside its span, as it must"

# Early sign-off of the constraints and taps on the placed DEF
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_NAME ?= $(TOP)
EARLY_OUT ?= $(BUILD)/ci/early
flow-early: $(FLOW_DIR)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_detail_place.def --out $(EARLY_OUT)

# What CI runs: the flow through detailed placement with scan, its checks, early sign-off and equivalence
flow-ci: flow flow-check flow-check-bad flow-checks-bad flow-early flow-equiv
.PHONY: flow-check-bad flow-early flow-ci

# Clock tree and routing
# Extraction rules of the kit: maximum RC for the slow corner, nominal for typical, minimum for fast
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES_OF = case $$corner in ss*) rc=max ;; ff*) rc=min ;; *) rc=nom ;; esac; export FLOW_RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rc.calibre
export FLOW_RCX_RULES := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
$(eval $(call layout_stage,8_cts,cts,$(FLOW_DIR)/7_detail_place.odb))
$(eval $(call layout_stage,9_global_route,global_route,$(FLOW_DIR)/8_cts.odb))
$(eval $(call layout_stage,10_detail_route,detail_route,$(FLOW_DIR)/9_global_route.odb))

# Power recovery on the routed design, for a level that finishes from it
$(eval $(call layout_stage,10_power_recovery,power_recovery,$(FLOW_DIR)/10_detail_route.odb))
FINISH_FROM ?= 10_detail_route
export FLOW_FINISH_FROM := $(FINISH_FROM)
$(eval $(call layout_stage,11_finish,finish,$(FLOW_DIR)/$(FINISH_FROM).odb))

# Clock insertion and skew at each corner, one corner a session, over register and macro clock pins
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_STAGE ?= 8_cts
CLOCK_AIM ?=
clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@for corner in $(CLOCK_CORNERS); do \
	  $(RCX_RULES_OF); \
	  CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	  $(PNR_RUN) flow/clock_report.tcl > $(FLOW_DIR)/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/clock_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  grep "^clock:" $(FLOW_DIR)/clock_$(CLOCK_STAGE)_$$corner.log; \
	done
	$(PYTHON) flow/check_clock.py --max-insertion 3.5 --max-skew 0.6 $(CLOCK_AIM) $(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/clock_$(CLOCK_STAGE)_$(corner).rpt)
.PHONY: clock-report

# Path to the latest sink at the slow corner, and the worst clock slews at the typical one
clock-paths: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@for corner in ss_100C_1v60 tt_025C_1v80; do \
	  $(RCX_RULES_OF); \
	  CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	  $(PNR_RUN) flow/clock_paths.tcl > $(FLOW_DIR)/clock_paths_$(CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/clock_paths_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  grep "^clock:" $(FLOW_DIR)/clock_paths_$(CLOCK_STAGE)_$$corner.log; \
	done
.PHONY: clock-paths

# The clock check must fail on a report whose insertion is over the limit
clock-check-bad:
	@mkdir -p $(FLOW_DIR)/bad_clock
	sed -e 's/^insertion [0-9.]* ns/insertion 3.501 ns/' $(FLOW_DIR)/clock_$(CLOCK_STAGE)_ss_100C_1v60.rpt > $(FLOW_DIR)/bad_clock/clock.rpt
	if $(PYTHON) flow/check_clock.py --max-insertion 3.5 --max-skew 0.6 $(FLOW_DIR)/bad_clock/clock.rpt; then \
	  echo "flow: the clock check passed an insertion over the limit"; exit 1; fi
	@echo "flow: the clock check fails on an insertion over the limit, as it must"
.PHONY: clock-check-bad

# SRAM margins at ss and ff on the routed database as it stands: the macro's typical view scaled
# by the corner's delay ratio of the kit's own cells, and the unscaled view for comparison.
# The ratio is read at the block's median slew and load (ns:pF): tree buffers and scan flops.
SRAM_MARGIN_DIR ?= $(FLOW_DIR)/sram_margin
SRAM_MARGIN_REPORT ?= $(FLOW_DIR)/sram_margin.rpt
SRAM_MARGIN_CORNERS := ss_100C_1v60 ff_n40C_1v95
SRAM_RATIO_CELLS := sky130_fd_sc_hd__clkbuf_16:A:X:0.09:0.057 sky130_fd_sc_hd__sdfxtp_1:CLK:Q:0.13:0.013
SRAM_RATIO ?=
sram-margin:
	@for input in $(FLOW_DIR)/11_finish.odb $(FLOW_MACRO_LIB); do \
	  test -f $$input || { echo "sram: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(SRAM_MARGIN_DIR)
	@rm -f $(SRAM_MARGIN_DIR)/margin_* $(SRAM_MARGIN_DIR)/view_* $(SRAM_MARGIN_REPORT)
	@for corner in $(SRAM_MARGIN_CORNERS); do \
	  case $$corner in ss*) pick=max ;; *) pick=min ;; esac; \
	  $(PYTHON) flow/sram_corner_view.py --macro-lib $(FLOW_MACRO_LIB) --corner $$corner --pick $$pick \
	    --typical-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib --corner-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	    $(addprefix --cell ,$(SRAM_RATIO_CELLS)) $(if $(SRAM_RATIO),--ratio $(SRAM_RATIO)) \
	    --out $(SRAM_MARGIN_DIR)/$(SRAM)_$${corner}_scaled.lib > $(SRAM_MARGIN_DIR)/view_$$corner.log \
	    || { cat $(SRAM_MARGIN_DIR)/view_$$corner.log; exit 1; }; \
	  grep ": ratio " $(SRAM_MARGIN_DIR)/view_$$corner.log; \
	  $(RCX_RULES_OF); \
	  for view in scaled typical; do \
	    case $$view in scaled) macro_lib=$(SRAM_MARGIN_DIR)/$(SRAM)_$${corner}_scaled.lib ;; *) macro_lib=$(FLOW_MACRO_LIB) ;; esac; \
	    MARGIN_CORNER=$$corner MARGIN_VIEW=$$view MARGIN_DB=$(FLOW_DIR)/11_finish.odb MARGIN_CELLS="$(SRAM_RATIO_CELLS)" \
	    MARGIN_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib MARGIN_MACRO_LIB=$$macro_lib \
	    MARGIN_REPORT=$(SRAM_MARGIN_DIR)/margin_$${corner}_$$view.rpt \
	    $(PNR_RUN) flow/sram_margin.tcl > $(SRAM_MARGIN_DIR)/margin_$${corner}_$$view.log 2>&1 \
	      || { tail -20 $(SRAM_MARGIN_DIR)/margin_$${corner}_$$view.log; exit 1; }; \
	    grep "^sram:" $(SRAM_MARGIN_DIR)/margin_$${corner}_$$view.log; \
	  done; \
	done
	$(PYTHON) flow/check_sram_margin.py --macros 6 --out $(SRAM_MARGIN_REPORT) \
	  $(foreach corner,$(SRAM_MARGIN_CORNERS),--view $(SRAM_MARGIN_DIR)/view_$(corner).log) \
	  $(foreach corner,$(SRAM_MARGIN_CORNERS),$(SRAM_MARGIN_DIR)/margin_$(corner)_scaled.rpt $(SRAM_MARGIN_DIR)/margin_$(corner)_typical.rpt)
.PHONY: sram-margin

# The margin check must fail on a macro view slowed far past any corner
BAD_SRAM_DIR := $(FLOW_DIR)/bad_sram
sram-margin-bad:
	@mkdir -p $(BAD_SRAM_DIR)
	@echo "sram: bad input: the macro view slowed 20 times, expecting sram-margin to fail"
	@if $(MAKE) --no-print-directory sram-margin SRAM_RATIO=20 SRAM_MARGIN_DIR=$(BAD_SRAM_DIR) \
	    SRAM_MARGIN_REPORT=$(BAD_SRAM_DIR)/sram_margin.rpt > $(BAD_SRAM_DIR)/run.log 2>&1; then \
	  echo "sram: the margin check passed a view slowed 20 times"; exit 1; fi
	grep "^FAIL  ss_100C_1v60 scaled dout1 setup" $(BAD_SRAM_DIR)/sram_margin.rpt
	@echo "sram: the margin check fails on a view slowed 20 times, as it must"
.PHONY: sram-margin-bad

# GDS: the routed DEF merged with the cells' and the SRAM's layouts
GDS_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/11_finish.odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(FLOW_DIR)/final.def --tech $(GDS_TECH) \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(FLOW_MACRO_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --top $(TOP) --out $@
gds: $(FLOW_DIR)/final.gds
.PHONY: gds

# Hand-off views: GDS, LEF, Liberty at each corner (one corner a session), netlist, SPEF and SDC
# of both modes, from one routed database: $(call handoff_views,DATABASE,GDS,FOLDER)
HANDOFF_DIR := $(FLOW_DIR)/handoff
REVISION ?= A0
HANDOFF_MODES := func shift
HANDOFF_LEF_CORNER := tt_025C_1v80
SDC_SHIFT := constraints/shift.sdc
define handoff_views
	@mkdir -p $(3)
	@for corner in $(CLOCK_CORNERS); do \
	  $(RCX_RULES_OF); \
	  HANDOFF_DB=$(1) HANDOFF_OUT=$(3) HANDOFF_CORNER=$$corner HANDOFF_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	  HANDOFF_LEF_CORNER=$(HANDOFF_LEF_CORNER) \
	  $(PNR_RUN) flow/handoff.tcl > $(3)/$$corner.log 2>&1 || { tail -20 $(3)/$$corner.log; exit 1; }; \
	  grep "^handoff:" $(3)/$$corner.log; \
	done
	HANDOFF_DB=$(1) HANDOFF_OUT=$(3) HANDOFF_MODE=shift FLOW_SDC=$(SDC_SHIFT) \
	  HANDOFF_CORNER=$(HANDOFF_LEF_CORNER) HANDOFF_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(HANDOFF_LEF_CORNER).lib \
	  $(PNR_RUN) flow/handoff.tcl > $(3)/shift.log 2>&1 || { tail -20 $(3)/shift.log; exit 1; }
	@grep "^handoff:" $(3)/shift.log
	cp $(2) $(3)/$(TOP).gds
endef

# Read the views back against the routed DEF and the signed-off netlist: $(call views_check,FOLDER,DEF,NETLIST)
views_check = $(PYTHON) flow/check_views.py check --top $(TOP) --corners "$(CLOCK_CORNERS)" --views $(1) --def $(2) --netlist $(3)

# List the view files with sizes and checksums: $(call views_manifest,FOLDER,REVISION,DATABASE,GDS)
views_manifest = $(PYTHON) flow/check_views.py manifest --top $(TOP) --corners "$(CLOCK_CORNERS)" --modes "$(HANDOFF_MODES)" \
	--views $(1) --revision $(2) --source $(3) --source $(4)

$(HANDOFF_DIR)/.done: $(FLOW_DIR)/11_finish.odb $(FLOW_DIR)/final.gds flow/handoff.tcl $(SDC_FILES)
	$(call handoff_views,$(FLOW_DIR)/11_finish.odb,$(FLOW_DIR)/final.gds,$(HANDOFF_DIR))
	touch $@

# The manifest is written only once the views pass their check
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/.done flow/check_views.py
	@rm -f $@
	$(call views_check,$(HANDOFF_DIR),$(FLOW_DIR)/final.def,$(FLOW_DIR)/final.v)
	$(call views_manifest,$(HANDOFF_DIR),$(REVISION),$(FLOW_DIR)/11_finish.odb,$(FLOW_DIR)/final.gds)
handoff: $(HANDOFF_DIR)/manifest.txt

# Port arcs of the timing views, for the integration notes
handoff-ports: $(HANDOFF_DIR)/.done
	@for corner in $(CLOCK_CORNERS); do \
	  $(PYTHON) flow/liberty_ports.py $(HANDOFF_DIR)/$(TOP)_$$corner.lib || exit 1; \
	done
.PHONY: handoff-ports

handoff-check: $(HANDOFF_DIR)/.done
	$(call views_check,$(HANDOFF_DIR),$(FLOW_DIR)/final.def,$(FLOW_DIR)/final.v)
.PHONY: handoff handoff-check

# The view check must fail on each corrupted view. Each case links the A0 views into a scratch
# folder, replaces one by a changed copy and runs that view's check alone:
# $(call view_fault,CASE,CHECK,FILE,SED_SCRIPT,MESSAGE)
BAD_VIEWS_DIR := $(FLOW_DIR)/bad_views
define view_fault
	@echo "views: bad input $(1): $(3) changed, expecting the $(2) check to fail"
	@rm -rf $(BAD_VIEWS_DIR)/$(1) && mkdir -p $(BAD_VIEWS_DIR)/$(1)
	@ln -s $(abspath $(HANDOFF_DIR))/$(TOP)* $(BAD_VIEWS_DIR)/$(1)/
	@rm $(BAD_VIEWS_DIR)/$(1)/$(3) && sed $(4) $(HANDOFF_DIR)/$(3) > $(BAD_VIEWS_DIR)/$(1)/$(3)
	@! cmp -s $(HANDOFF_DIR)/$(3) $(BAD_VIEWS_DIR)/$(1)/$(3) || { echo "views: bad input $(1): the copy of $(3) is unchanged"; exit 1; }
	@if $(call views_check,$(BAD_VIEWS_DIR)/$(1),$(FLOW_DIR)/final.def,$(FLOW_DIR)/final.v) --only $(2) > $(BAD_VIEWS_DIR)/$(1)/check.log 2>&1; then \
	  cat $(BAD_VIEWS_DIR)/$(1)/check.log; echo "views: bad input $(1) passed the $(2) check"; exit 1; fi
	@grep -F "$(5)" $(BAD_VIEWS_DIR)/$(1)/check.log || { tail -5 $(BAD_VIEWS_DIR)/$(1)/check.log; echo "views: bad input $(1) failed without the expected message"; exit 1; }
	@echo "views: bad input $(1) fails the $(2) check, as it must"
endef
BAD_LEF_SED := -e 's/^  PIN done$$/  PIN done_renamed/' -e 's/^  END done$$/  END done_renamed/'
BAD_LIBERTY_SED := -e '/^    pin("in_valid") {/,/^    }/d'
BAD_NETLIST_SED := -e 's/ ANTENNA_1 (.DIODE(_000043_));/ ANTENNA_1 (.DIODE(_000044_));/'
BAD_SPEF_SED := -e 's/^\*33 _000033_$$/*33 no_such_net/'
handoff-check-bad: $(HANDOFF_DIR)/.done
	$(call view_fault,lef,lef,$(TOP).lef,$(BAD_LEF_SED),FAIL pins in the LEF but not in the DEF: done_renamed)
	$(call view_fault,liberty,liberty,$(TOP)_ff_n40C_1v95.lib,$(BAD_LIBERTY_SED),FAIL ff_n40C_1v95: netlist ports without a pin: in_valid)
	$(call view_fault,netlist,netlist,$(TOP).v,$(BAD_NETLIST_SED),differs (one of 1): 'sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(_000044_));')
	$(call view_fault,spef,spef,$(TOP)_ss_100C_1v60.spef,$(BAD_SPEF_SED),FAIL ss_100C_1v60: D_NETs that are not a net or port of the netlist: no_such_net)
	@echo "views: every corrupted view fails its check, as it must"
.PHONY: handoff-check-bad

# Small picture of the routed layout for the README
LAYOUT_IMAGE ?= runs/layout.png
$(LAYOUT_IMAGE): $(FLOW_DIR)/11_finish.odb flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_OUT=$@ IMAGE_WIDTH=800 $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/final_image.log 2>&1 || { tail -20 $(FLOW_DIR)/final_image.log; exit 1; }
layout-image: $(LAYOUT_IMAGE)

# Density of the placed design by tile, and where each unit landed, with pictures
density-map: $(FLOW_DIR)/7_detail_place.odb flow/density_map.py
	$(PYTHON) flow/density_map.py --def $(FLOW_DIR)/7_detail_place.def --lef $(FLOW_MACRO_LEF) --lef $(FLOW_CELL_LEF) \
	  --density-png $(FLOW_DIR)/density.png --units-png $(FLOW_DIR)/units.png | tee $(FLOW_DIR)/density.rpt
.PHONY: density-map
.PHONY: layout-image

# The flow must stop on each fault that CI relies on it to find. Each case runs a stage on a bad
# input in a folder of its own and must fail with the expected message.
BAD_DIR := $(FLOW_DIR)/bad_inputs
define expect_stop
	@mkdir -p $(BAD_DIR)/$(1)
	@echo "flow: bad input $(1): expecting the stage to stop"
	@if $(2) > $(BAD_DIR)/$(1)/run.log 2>&1; then \
	  echo "flow: bad input $(1) was not stopped"; exit 1; fi
	@grep -q "$(3)" $(BAD_DIR)/$(1)/run.log || { tail -5 $(BAD_DIR)/$(1)/run.log; echo "flow: bad input $(1) stopped without '$(3)'"; exit 1; }
	@echo "flow: bad input $(1) stopped: $$(grep -m1 "$(3)" $(BAD_DIR)/$(1)/run.log)"
endef
flow-checks-bad: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(BAD_DIR)/sdc
	sed -e '$$a set_input_delay 1.0 -clock acq_clk [get_ports no_such_port]' $(SDC_FUNC) > $(BAD_DIR)/sdc/unmatched.sdc
	sed -e 's#source constraints/ports.sdc#source $(BAD_DIR)/sdc/ports_open.sdc#' $(SDC_FUNC) > $(BAD_DIR)/sdc/unconstrained.sdc
	grep -v "in_data" constraints/ports.sdc > $(BAD_DIR)/sdc/ports_open.sdc
	$(call expect_stop,unmatched,sh -c 'FLOW_SDC=$(BAD_DIR)/sdc/unmatched.sdc FLOW_OUT=$(BAD_DIR)/unmatched $(PNR_RUN) flow/floorplan.tcl && $(PYTHON) flow/check_log.py $(BAD_DIR)/unmatched/run.log $(STOP_LIST)',no_such_port)
	$(call expect_stop,unconstrained,FLOW_SDC=$(BAD_DIR)/sdc/unconstrained.sdc FLOW_OUT=$(BAD_DIR)/unconstrained $(PNR_RUN) flow/floorplan.tcl,constraints: check_setup found)
	$(call expect_stop,macro,CORE_UTILIZATION=0.80 FLOW_OUT=$(BAD_DIR)/macro $(PNR_RUN) flow/floorplan.tcl,u_coh0.u_sram at .-)
	$(call expect_stop,supply,PROBE_DB=$(FLOW_DIR)/2_floorplan.odb FLOW_OUT=$(BAD_DIR)/supply $(PNR_RUN) flow/supply_probe.tcl,supplies: )
	@echo "flow: every bad input was stopped, as it must be"
.PHONY: flow-checks-bad

# Worst paths of a revision: sign-off's worst paths from its reports, and the worst setup endpoints of
# each group from a session of the project's own at ss. The database and the reports are only read:
# $(call paths_report,DATABASE,DEF,SIGNOFF_FOLDER,REVISION,FOLDER)
PATHS_CORNER := ss_100C_1v60
PATHS_COUNT := 5
define paths_report
	@for input in $(1) $(2) $(FLOW_MACRO_LIB); do \
	  test -f $$input || { echo "paths: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(5)/paths
	@rm -f $(5)/paths.rpt $(5)/paths/endpoints.rpt
	@corner=$(PATHS_CORNER); $(RCX_RULES_OF); \
	ENDPOINTS_CORNER=$$corner ENDPOINTS_DB=$(1) ENDPOINTS_COUNT=$(PATHS_COUNT) ENDPOINTS_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	ENDPOINTS_REPORT=$(5)/paths/endpoints.rpt $(PNR_RUN) flow/worst_endpoints.tcl > $(5)/paths/endpoints.log 2>&1 \
	  || { grep "^endpoints:\|rror" $(5)/paths/endpoints.log | tail -5; exit 1; }
	@grep "^endpoints:" $(5)/paths/endpoints.log
	$(PYTHON) flow/worst_paths.py --signoff $(3) --revision $(4) --endpoints $(5)/paths/endpoints.rpt \
	  --count $(PATHS_COUNT) --def $(2) --out $(5)/paths.rpt
	@cat $(5)/paths.rpt
endef

paths-report:
	$(call paths_report,$(FLOW_DIR)/11_finish.odb,$(FLOW_DIR)/final.def,$(or $(SIGNOFF_OUT),$(BUILD)/signoff/$(SIGNOFF_NAME)),$(REVISION),$(or $(PATHS_OUT),$(FLOW_DIR)))

# The report must fail on a missing sign-off report, on a truncated one and on a group with fewer
# endpoints than asked, each in a scratch copy of the A0 sign-off reports:
# $(call paths_fault,CASE,SHELL_COMMAND,MESSAGE,MAKE_ARGUMENTS)
BAD_PATHS_DIR := $(FLOW_DIR)/bad_paths
PATHS_SIGNOFF_FILES := report.json timing/func/ss_100C_1v60/setup.rpt timing/func/ff_n40C_1v95/hold.rpt timing/shift/ss_100C_1v60/setup.rpt
define paths_fault
	@echo "paths: bad input $(1): expecting paths-report to fail"
	@rm -rf $(BAD_PATHS_DIR)/$(1)
	@for file in $(PATHS_SIGNOFF_FILES); do \
	  mkdir -p $$(dirname $(BAD_PATHS_DIR)/$(1)/signoff/$$file) && cp $(BUILD)/signoff/$(TOP)/$$file $(BAD_PATHS_DIR)/$(1)/signoff/$$file || exit 1; \
	done
	@cd $(BAD_PATHS_DIR)/$(1)/signoff && $(2)
	@if $(MAKE) --no-print-directory paths-report SIGNOFF_OUT=$(BAD_PATHS_DIR)/$(1)/signoff PATHS_OUT=$(BAD_PATHS_DIR)/$(1) $(4) \
	    > $(BAD_PATHS_DIR)/$(1)/run.log 2>&1; then \
	  echo "paths: bad input $(1) passed"; exit 1; fi
	@grep -F "$(3)" $(BAD_PATHS_DIR)/$(1)/run.log || { tail -5 $(BAD_PATHS_DIR)/$(1)/run.log; echo "paths: bad input $(1) failed without the expected message"; exit 1; }
	@echo "paths: bad input $(1) fails, as it must"
endef
PATHS_WHOLE_REPORT := $(abspath $(BUILD))/signoff/$(TOP)/timing/func/ss_100C_1v60/setup.rpt
paths-report-bad:
	$(call paths_fault,missing,rm timing/func/ff_n40C_1v95/hold.rpt,paths: FAIL $(BAD_PATHS_DIR)/missing/signoff/timing/func/ff_n40C_1v95/hold.rpt is missing)
	$(call paths_fault,truncated,head -n $$(( $$(wc -l < $(PATHS_WHOLE_REPORT)) / 2 )) $(PATHS_WHOLE_REPORT) > timing/func/ss_100C_1v60/setup.rpt,setup.rpt ends inside the path that starts at line)
	$(call paths_fault,short,true,endpoints: group output has 51 timed setup endpoints,PATHS_COUNT=60)
	@echo "paths: the report fails on every bad input, as it must"
.PHONY: paths-report paths-report-bad
