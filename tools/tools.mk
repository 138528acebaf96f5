# Tool commands for the top Makefile and flow/layout.mk

THREADS ?= 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIR ?= /opt/signoff

# place and route, OpenROAD commands
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit

# post-route repair, sourced by the ECO stage
ECO_REPAIR_HOOK := tools/hooks/eco_repair.tcl

# simulation
SIM := poppy sim

# equivalence
EQUIV := tools/eqcheck/prove.sh
EQUIV_JOB := tools/eqcheck/$(DESIGN).yaml

TOOL_VERSIONS := $(foreach tool,gatesyn laypnr poppy eqcheck,$(shell $(tool) --version 2>/dev/null | head -n 1))

# $(call synth_run,out folder,file list,sdc)
# RTL_DEFINES, the design description's NAME=VALUE defines, reach synthesis and the equivalence
# reference.
synth_run = SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# $(call equiv_run,file list,netlist,synthesis stages,work folder)
equiv_run = LIBERTY="$(LIBERTY)" SYNTH_DEFINES="$(RTL_DEFINES)" $(EQUIV) $(DESIGN) $(1) $(2) $(3) $(4) > $(4).log 2>&1

# $(call cell_models,model file,liberty files)
# Delay-free models of every cell but the clock gates.
cell_models = $(SYNTH) models $(addprefix --lib ,$(2)) -o $(1) > $(1).log 2>&1

# $(call sim_run,testbench top,log,sources,options)
sim_run = $(SIM) $(3) --top $(1) -nospecify --seed 1 $(4) > $(2) 2>&1

# The scan shift drives the macros with whatever the chains hold, which trips
# the port assertions of their models, so that run drops assertions.
SIM_NO_ASSERTIONS := --no-assert
