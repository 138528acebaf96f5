# Lenana-TXF build, from RTL to the placed block

DESIGN := lenana_txf
BUILD := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# SS libraries
# LVT comes first and sets the units, the macros come last. Synthesis maps to
# LVT and SLVT only. RVT is left to the layout's hold and leakage repair.
STD_LIB_GROUPS := INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
	AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
std_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(STD_LIB_GROUPS))))
MACROS := fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(patsubst %,$(LIB_DIR)/%.lib,$(MACROS))
LIBERTY := $(call std_libs,LVT SLVT RVT) $(MACRO_LIBS)
SYNTH_LIBERTY := $(call std_libs,LVT SLVT) $(MACRO_LIBS)

include tools/tools.mk

.DELETE_ON_ERROR:

# RTL, as design.json lists it
# The macro models under rtl/models are for simulation only. The macros stay
# black boxes from their Liberty.
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: all synth floorplan place equiv scan-sim test-scan-sim ci ci-function ci-early FORCE
all: place

# content stamps
# A stage reruns when the hash of its inputs changes, not when a file is
# newer, because every session checks the tree out afresh. The stamp keeps
# its old time while the hash holds.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := constraints/func.sdc

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL" >&2; exit 1; }
	@$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(SYNTH_LIBERTY))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $@ $(SYNTH_DIR)/stages
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(call synth_run,$(SYNTH_DIR),$(SYNTH_DIR)/rtl.f,$(SYNTH_SDC))
	cat $(SYNTH_DIR)/cells_by_unit.txt

synth: $(SYNTH_NETLIST)

# floorplan, power grid and placement
# flow/layout.mk gives the rules for these files. Each stage leaves a database
# and a DEF.
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
PLACE_DEF := $(BUILD)/place/$(DESIGN).def
PLACE_NETLIST := $(BUILD)/place/$(DESIGN).v

-include flow/layout.mk

floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

# equivalence of the placed, scan-stitched netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.sha: $(PLACE_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(call stamp,$(PLACE_NETLIST) $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV) $(EQUIV_JOB),$(TOOL_VERSIONS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(call equiv_run,$(SYNTH_DIR)/rtl.f,$(PLACE_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR)/work)
	tail -n 1 $(EQUIV_DIR)/work.log
	cp $(EQUIV_DIR)/inputs.sha $@

equiv: $(EQUIV_DIR)/passed

# scan shift through every chain
SCAN_DIR := $(BUILD)/scan
SCAN_CHAINS := $(BUILD)/place/scan_chains.txt

$(SCAN_DIR)/cells.v:
	mkdir -p $(@D)
	$(call cell_models,$@,$(filter-out $(MACRO_LIBS),$(LIBERTY)))

# The placed netlist in CI, the final one in the whole sign-off.
SCAN_NETLIST ?= $(PLACE_NETLIST)

scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	python3 scripts/scan_shift_sim.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv
	$(call sim_run,scan_shift_tb,$(SCAN_DIR)/scan_shift.log,$(SCAN_DIR)/cells.v rtl/models/*.sv $(SCAN_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv,$(SIM_NO_ASSERTIONS)) \
		|| { tail -n 20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	$(call scan_passed,$(SCAN_DIR)/scan_shift.log)

# The run passes only on its summary line with bits checked and none wrong.
scan_passed = grep -E '^scan shift: ' $(1) || { echo "FAIL scan shift: no summary line in $(1)"; exit 1; }; \
	grep -qE '^scan shift: [1-9][0-9]* bits checked over [1-9][0-9]* chains, 0 wrong$$' $(1)

# The check must fail on a copy of the netlist whose chain is cut at one flop.
SCAN_BAD_DIR := $(SCAN_DIR)/bad

test-scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan_sim_bad/break_chain.py $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v
	python3 scripts/scan_shift_sim.py $(SCAN_CHAINS) $(SCAN_BAD_DIR)/netlist.v $(SCAN_BAD_DIR)/scan_shift_tb.sv
	-$(call sim_run,scan_shift_tb,$(SCAN_BAD_DIR)/scan_shift.log,$(SCAN_DIR)/cells.v rtl/models/*.sv $(SCAN_BAD_DIR)/netlist.v $(SCAN_BAD_DIR)/scan_shift_tb.sv,$(SIM_NO_ASSERTIONS))
	! { $(call scan_passed,$(SCAN_BAD_DIR)/scan_shift.log); }
	grep -qE '^scan shift: [1-9][0-9]* bits checked over 16 chains, [1-9][0-9]* wrong$$' $(SCAN_BAD_DIR)/scan_shift.log

include scripts/checks.mk

# continuous integration
# Each step runs even when an earlier one failed, and the run fails if any
# did.
CI_SIGNOFF_ONLY := lock,design,bench,mutants,coverage

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/function

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

ci:
	@failed=; \
	for step in ci-function place equiv scan-sim test-scan-sim ci-early check-floorplan test-check-floorplan \
		xcheck test-xcheck test-vt-mix test-clock-report; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

# lane pin window and skew at SS and FF
# The report goes into the hand-off folder as well as to the terminal.
OPENROAD ?= openroad
HANDOFF_DIR := $(BUILD)/handoff

lane-window: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	LANE_REPORT=$(CURDIR)/$(HANDOFF_DIR)/lane_window.rpt $(OPENROAD) -no_init -no_splash -exit scripts/lane_window.tcl

# hand-off views
# GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of both modes.

handoff: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=lef $(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/lef.log)
	HANDOFF_VIEW=SS $(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/SS.log)
	HANDOFF_VIEW=FF $(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/FF.log)
	cp $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).SS.spef $(FINAL_DIR)/$(DESIGN).FF.spef \
		constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# picture of the routed block for the README and run records
picture: $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(CURDIR)/runs/lenana_txf_route.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s runs/lenana_txf_route.png

# whole sign-off
# Every stage to the GDS, the sign-off command on the final views, then our
# own checks of the targets that it does not measure. Each step runs even
# when an earlier one failed, and the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff/whole

SIGNOFF_FLAGS ?=

signoff-run: $(FINAL_GDS) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff:
	@failed=; \
	for step in gds signoff-run scan-sim xcheck xcheck-netlist vt-mix lane-window clock-report check-floorplan; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

.PHONY: lane-window handoff picture signoff-run signoff

FORCE:
