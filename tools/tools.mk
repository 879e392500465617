# Tool bindings

SIM ?= poppy sim
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
VERILATOR ?= verilator
OPENROAD ?= openroad
PYTHON ?= python3

# Threads, pinned so that runs repeat
THREADS ?= 8

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Synthesis reads an SDC only below its own folder and the design's home, so a level whose SDC
# sources the shared files one folder up names the project as that home
SYNTH_SDC_HOME = DESIGN_HOME=$(CURDIR)

# Place and route: one Tcl script a stage, in OpenROAD's commands
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# Pictures: the router draws none, so OpenROAD reads the stage's DEF
IMAGE_RUN = QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -threads $(THREADS) -no_splash -exit

# Simulator: build and run one bench in four states
# $(call sim_run,CACHE,TOP,THREADS) is followed by the files and plusargs
sim_run = $(SIM) --timescale 1ns/1ps --threads $(3) --build-threads $(3) --cache $(1) --top $(2)

# Equivalence of a netlist with the RTL: $(call equiv_run,NETLIST,WORK_DIR,STAGES_DIR)
equiv_run = EQUIV_TOP=$(TOP) EQUIV_LIBS="$(FLOW_LIB_SLOW) $(FLOW_MACRO_LIB)" EQUIV_FILES="$(RTL_FILES)" \
	EQUIV_STAGES=$(3) EQUIV_THREADS=$(THREADS) EQUIV_CLOCK_GATES=$(EQUIV_CLOCK_GATES) tools/equiv.sh $(1) $(2)
