# Lenana-TXF build, from RTL to the placed block

DESIGN := lenana_txf

# speed grades
# One RTL, outline and flow give two grades of the block, each with its own level name, sign-off
# configuration, design description and build folder. The core_clk period is the constraints' one
# parameter, exported to every session.
GRADE ?= 1g125
ifeq ($(GRADE),1g125)
LEVEL := lenana_txf
CORE_PERIOD_PS := 888.9
DESIGN_JSON := design.json
else ifeq ($(GRADE),1g25)
LEVEL := lenana_txf_1g25
CORE_PERIOD_PS := 800
DESIGN_JSON := design_1g25.json
else ifeq ($(GRADE),compact)
# The compact derivative: the 1.125 GHz block in a smaller outline, on base-layer set 3. Its
# layout settings stand in flow/levels/lenana_txf_compact.tcl.
LEVEL := lenana_txf_compact
CORE_PERIOD_PS := 888.9
DESIGN_JSON := design_compact.json
else ifeq ($(GRADE),regfile)
# The register-file derivative: the 1.125 GHz block with its training, schedule and pilot stores
# on register files and narrow SRAMs, on base-layer set 4. Its layout settings stand in
# flow/levels/lenana_txf_regfile.tcl.
LEVEL := lenana_txf_regfile
CORE_PERIOD_PS := 888.9
DESIGN_JSON := design_regfile.json
else
$(error GRADE is 1g125 (1.125 GHz, release 1.0), 1g25 (1.25 GHz), compact (the compact derivative at 1.125 GHz) or regfile (the register-file derivative at 1.125 GHz), not $(GRADE))
endif
BUILD := build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
BUILD_DIR := $(CURDIR)/$(BUILD)
export CORE_PERIOD_PS LEVEL BUILD_DIR

FLOW_HOME ?= /opt/orfs/flow
# The report scripts find the platform through the environment, which CI may have cleared.
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# SS libraries
# LVT comes first and sets the units, the macros come last. Synthesis maps to
# LVT and SLVT only. RVT is left to the layout's hold and leakage repair.
STD_LIB_GROUPS := INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
	AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
std_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(STD_LIB_GROUPS))))
# the level's macros, as its design description lists them
MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON) 2>/dev/null)
export MACROS
MACRO_LIBS := $(patsubst %,$(LIB_DIR)/%.lib,$(MACROS))
LIBERTY := $(call std_libs,LVT SLVT RVT) $(MACRO_LIBS)
SYNTH_LIBERTY := $(call std_libs,LVT SLVT) $(MACRO_LIBS)

include tools/tools.mk

.DELETE_ON_ERROR:

# RTL, as the design description lists it
# The macro models under rtl/models are for simulation only. The macros stay
# black boxes from their Liberty.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(DESIGN_JSON) 2>/dev/null)

# INFO of the base layers, which the placed netlist in CI reads: the bench define TXF_INFO of the
# level's design description
BASE_INFO := $(shell python3 -c 'import json, re, sys; print("0x" + re.sub(r"[^0-9a-fA-F]", "", json.load(open(sys.argv[1]))["bench"]["defines"]["TXF_INFO"].split("h")[-1]).lower())' $(DESIGN_JSON) 2>/dev/null)

# RTL defines of the design description, as NAME=VALUE words: the compact derivative's REVISION
# (values hold no space or double quote).
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: all synth floorplan south-pins place equiv scan-sim test-scan-sim ci ci-function ci-grade ci-compact ci-regfile ci-early ci-revision FORCE
all: place

# content stamps
# A stage reruns when the hash of its inputs changes, not when a file is
# newer, because every session checks the tree out afresh. The stamp keeps
# its old time while the hash holds.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The design description without its bench entry, which no build stage reads,
# so that a change to the bench alone rebuilds nothing.
DESIGN_SHA := $(shell python3 -c 'import hashlib, json, sys; d = json.load(open(sys.argv[1])); d.pop("bench", None); print(hashlib.sha256(json.dumps(d, sort_keys=True).encode()).hexdigest())' $(DESIGN_JSON) 2>/dev/null)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := constraints/func.sdc

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL" >&2; exit 1; }
	@test -n "$(DESIGN_SHA)" || { echo "$(DESIGN_JSON) cannot be read" >&2; exit 1; }
	@$(call stamp,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DESIGN_SHA) $(TOOL_VERSIONS) $(SYNTH_LIBERTY) $(CORE_PERIOD_PS))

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

# The south-edge pins of every grade stand as in release 1.0. The table was made once from that
# release's final DEF, and remaking it from another layout moves them.
SOUTH_PINS_DEF ?= $(FINAL_DEF)
south-pins:
	python3 scripts/south_pins.py --def $(SOUTH_PINS_DEF) --out flow/south_pins.txt
place: $(PLACE_DEF)

# equivalence of the placed, scan-stitched netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.sha: $(PLACE_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(call stamp,$(PLACE_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV) $(EQUIV_JOB),$(DESIGN_SHA) $(TOOL_VERSIONS))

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
-include scripts/power.mk
include scripts/wrapper_mutants.mk

# continuous integration
# Each step runs even when an earlier one failed, and the run fails if any
# did.
CI_SIGNOFF_ONLY := lock,design,bench,mutants,coverage

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/function

# The other grade shares the RTL, so CI runs its lock, design description and bench at its own period.
ci-grade:
	signoff run signoff/lenana_txf_1g25.toml --only lock,design,bench --out build/lenana_txf_1g25/signoff/function

# The placed netlist already holds the revision field's opposite tie cells. It is the base's, so it
# reads the base's INFO.
ci-revision: $(PLACE_NETLIST)
	$(MAKE) --no-print-directory revision-sim test-revision-sim REVISION_NETLIST=$(PLACE_NETLIST) \
		REVISION_FLAGS="--base $(BASE_INFO)"


ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# The compact derivative: its lock, description and bench, its flow through placement, the early
# run on that DEF and its floorplan check.
ci-compact:
	@failed=; \
	signoff run signoff/lenana_txf_compact.toml --only lock,design,bench --out build/lenana_txf_compact/signoff/function \
		|| failed="$$failed function"; \
	$(MAKE) --no-print-directory ci-early check-floorplan GRADE=compact || failed="$$failed layout"; \
	if [ -n "$$failed" ]; then echo "ci-compact failed:$$failed"; exit 1; fi

# The register-file derivative, the same steps, and the held bench against the mutants of its memory wrappers.
ci-regfile:
	@failed=; \
	signoff run signoff/lenana_txf_regfile.toml --only lock,design,bench --out build/lenana_txf_regfile/signoff/function \
		|| failed="$$failed function"; \
	$(MAKE) --no-print-directory ci-early check-floorplan GRADE=regfile || failed="$$failed layout"; \
	$(MAKE) --no-print-directory wrapper-mutants test-wrapper-mutants GRADE=regfile || failed="$$failed mutants"; \
	if [ -n "$$failed" ]; then echo "ci-regfile failed:$$failed"; exit 1; fi

ci:
	@failed=; \
	for step in ci-function ci-grade ci-compact ci-regfile place equiv scan-sim test-scan-sim ci-early check-floorplan test-check-floorplan \
		test-congestion-map \
		xcheck test-xcheck test-vt-mix test-clock-report test-clock-report-sram test-capture-timing test-scan-chains test-lef-readback \
		test-worst-paths test-spare-report test-drc-windows test-cell-kinds ci-revision test-bench-info test-underrun-mutants \
		test-underrun-windows test-replay-revision test-model; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

# lane pin window and skew at SS and FF
# The report goes into the hand-off folder as well as to the terminal.
# OpenROAD runs only the steps that the place-and-route tool was seen to fail at: the hand-off SDC with its check, and the pictures
# (Tools, section Steps).
OPENROAD ?= openroad
HANDOFF_DIR := $(BUILD)/handoff

lane-window: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	LANE_REPORT=$(CURDIR)/$(HANDOFF_DIR)/lane_window.rpt $(PNR) scripts/lane_window.tcl

# hand-off views
# GDS, LEF abstract, Liberty at SS and FF, netlist and SPEF, plain SDC for each mode and corner, the scan
# chains and the lane window report, each with its check.
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_VIEWS := func.SS func.FF shift.SS shift.FF
HANDOFF_SDC := $(patsubst %,$(HANDOFF_DIR)/$(LEVEL).%.sdc,$(HANDOFF_VIEWS))
empty :=
space := $(empty) $(empty)
# The hand-off SDC is checked with the sign-off installation off the path.
PLAIN_PATH := $(subst $(space),:,$(filter-out /opt/signoff%,$(subst :, ,$(PATH))))

# The commit is part of the stamp, because each file's header names it.
$(HANDOFF_WORK)/sdc.sha: $(FINAL_DEF) FORCE
	@$(call stamp,$(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).SS.spef $(FINAL_DIR)/$(DESIGN).FF.spef constraints/func.sdc \
		constraints/shift.sdc scripts/handoff_sdc.tcl scripts/timing_views.tcl,$(shell git rev-parse HEAD) \
		$(shell git status --porcelain | sha256sum) $(CORE_PERIOD_PS))

# One session for each mode and corner, which also records the working constraints' slacks.
$(HANDOFF_DIR)/$(LEVEL).%.sdc: $(HANDOFF_WORK)/sdc.sha
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) HANDOFF_SDC=$(CURDIR)/$@ \
		HANDOFF_FIGURES=$(CURDIR)/$(HANDOFF_WORK)/$(LEVEL).$*.working.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$*.sdc.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(HANDOFF_WORK)/$*.sdc.log; exit 1; }
	grep '^handoff sdc' $(HANDOFF_WORK)/$*.sdc.log

# $(call sdc_check,hand-off SDC,corner,working slacks,report)
sdc_check = PATH=$(PLAIN_PATH) CHECK_SDC=$(CURDIR)/$(1) CHECK_CORNER=$(2) CHECK_FIGURES=$(CURDIR)/$(3) \
	CHECK_REPORT=$(CURDIR)/$(4) $(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $(4).log 2>&1

handoff-sdc: $(HANDOFF_SDC)
	@failed=; \
	for view in $(HANDOFF_VIEWS); do \
		$(call sdc_check,$(HANDOFF_DIR)/$(LEVEL).$$view.sdc,$${view#*.},$(HANDOFF_WORK)/$(LEVEL).$$view.working.txt,$(HANDOFF_WORK)/$$view.check.rpt) \
			|| failed="$$failed $$view"; \
		grep -E '^handoff sdc' $(HANDOFF_WORK)/$$view.check.rpt.log || tail -n 5 $(HANDOFF_WORK)/$$view.check.rpt.log; \
	done; \
	{ echo "# Hand-off SDC against the working constraints, generated by make handoff (scripts/handoff_sdc_check.tcl)"; \
		for view in $(HANDOFF_VIEWS); do echo; cat $(HANDOFF_WORK)/$$view.check.rpt 2>/dev/null || echo "$$view: no report FAIL"; done; \
	} > $(HANDOFF_DIR)/sdc_check.rpt; \
	test -z "$$failed" || { echo "handoff sdc failed:$$failed"; exit 1; }

# The check must fail on a copy of the func SS hand-off SDC whose FEC input budget is 100 ps longer,
# on the FEC rows alone.
HANDOFF_SDC_BAD := $(HANDOFF_WORK)/bad.func.SS.sdc

test-handoff-sdc: $(HANDOFF_DIR)/$(LEVEL).func.SS.sdc
	python3 tests/cases/handoff_sdc_bad/lengthen_fec.py $(HANDOFF_DIR)/$(LEVEL).func.SS.sdc $(HANDOFF_SDC_BAD)
	! $(call sdc_check,$(HANDOFF_SDC_BAD),SS,$(HANDOFF_WORK)/$(LEVEL).func.SS.working.txt,$(HANDOFF_WORK)/bad.check.rpt)
	cat $(HANDOFF_WORK)/bad.check.rpt
	grep -q '^fec .*FAIL$$' $(HANDOFF_WORK)/bad.check.rpt
	grep -q 'at SS: FAIL$$' $(HANDOFF_WORK)/bad.check.rpt
	! grep -v '^fec ' $(HANDOFF_WORK)/bad.check.rpt | grep -v 'at SS: FAIL$$' | grep -q 'FAIL$$'

# scan chains, traced in the final netlist
scan-chains: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(FINAL_DIR)/$(DESIGN).v --sdc constraints/shift.sdc \
		--out $(HANDOFF_DIR)/$(LEVEL).scan_chains.txt

# The description must fail on the placed netlist with one chain cut, and on a chain list with two flops swapped.
SCAN_CHAINS_BAD := $(SCAN_DIR)/chains_bad

test-scan-chains: $(PLACE_NETLIST)
	rm -rf $(SCAN_CHAINS_BAD)
	mkdir -p $(SCAN_CHAINS_BAD)
	python3 tests/cases/scan_sim_bad/break_chain.py $(PLACE_NETLIST) $(SCAN_CHAINS_BAD)/netlist.v
	! python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_CHAINS_BAD)/netlist.v \
		--sdc constraints/shift.sdc --out $(SCAN_CHAINS_BAD)/cut.txt
	grep -qE '^FAIL chain [0-9]+: .* feeds 0 chain stops' $(SCAN_CHAINS_BAD)/cut.txt
	python3 tests/cases/scan_chains_bad/swap_flops.py $(SCAN_CHAINS) $(SCAN_CHAINS_BAD)/swapped.txt
	! python3 scripts/scan_chains.py --chains $(SCAN_CHAINS_BAD)/swapped.txt --netlist $(PLACE_NETLIST) \
		--sdc constraints/shift.sdc --out $(SCAN_CHAINS_BAD)/swapped_chains.txt
	grep -q '^FAIL chain 5: .*first difference at stop 10$$' $(SCAN_CHAINS_BAD)/swapped_chains.txt

# LEF abstract, with the PLL keep-out added, and its read-back against the DEF
handoff-lef: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=lef $(call layout_run,flow/handoff.tcl,$(HANDOFF_WORK)/lef.log)
	grep '^handoff:' $(HANDOFF_WORK)/lef.log
	python3 scripts/lef_readback.py --lef $(HANDOFF_DIR)/$(LEVEL).lef --def $(FINAL_DEF) --out $(HANDOFF_DIR)/lef_readback.rpt

# The read-back must fail on an abstract without the keep-out. It reads the placed DEF, which has the
# final block's pins and keep-out.
LEF_BAD := tests/cases/lef_bad/$(DESIGN).lef

test-lef-readback: $(PLACE_DEF)
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/lef_readback.py --lef $(LEF_BAD) --def $(PLACE_DEF) --out $(CHECKS_DIR)/lef_readback_bad.rpt
	grep '^FAIL' $(CHECKS_DIR)/lef_readback_bad.rpt
	grep -q '^FAIL keep-out obstruction missing on M1$$' $(CHECKS_DIR)/lef_readback_bad.rpt
	grep -q '^FAIL keep-out obstruction missing on M6$$' $(CHECKS_DIR)/lef_readback_bad.rpt

# Every step runs even when an earlier one failed, and the target fails if any did.
handoff: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@failed=; \
	for step in lane-window handoff-lef handoff-liberty handoff-sdc test-handoff-sdc scan-chains spare-report \
		handoff-copy; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	ls -l $(HANDOFF_DIR); \
	test -z "$$failed" || { echo "handoff failed:$$failed"; exit 1; }

# GDS, netlist, SPEF and the spare report, as the final views hold them
handoff-copy: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	for view in gds v SS.spef FF.spef; do \
		cp $(FINAL_DIR)/$(DESIGN).$$view $(HANDOFF_DIR)/$(LEVEL).$$view || exit 1; \
	done
	cp $(SPARE_REPORT) $(HANDOFF_DIR)/$(LEVEL)_spares.rpt

# Liberty, one session a corner
handoff-liberty: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_VIEW=SS $(call layout_run,flow/handoff.tcl,$(HANDOFF_WORK)/SS.log)
	HANDOFF_VIEW=FF $(call layout_run,flow/handoff.tcl,$(HANDOFF_WORK)/FF.log)

.PHONY: handoff handoff-copy handoff-sdc handoff-lef handoff-liberty scan-chains test-handoff-sdc test-scan-chains test-lef-readback

# picture of the routed block for the README and run records
picture: $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(CURDIR)/runs/$(LEVEL)_route.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s runs/$(LEVEL)_route.png

# placement picture for the top of the README: macros, cells, keep-out and pins, no wires
picture-layout: $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(CURDIR)/runs/$(LEVEL)_layout.png PICTURE_VIEW=layout \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture_layout.log 2>&1 \
		|| { tail -n 20 $(BUILD)/picture_layout.log; exit 1; }
	test -s runs/$(LEVEL)_layout.png

# spare groups over the logic, macros and keep-out
picture-spares: $(FINAL_DEF)
	python3 scripts/spare_map.py --def $(FINAL_DEF) $(addprefix --lef ,$(patsubst %,$(LEF_DIR)/%.lef,$(MACROS))) \
		--output runs/$(LEVEL)_spares.png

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
	for step in gds signoff-run worst-paths scan-sim xcheck xcheck-netlist vt-mix lane-window clock-report \
		capture-timing check-floorplan test-eco revision-sim spare-report power-report test-power-report \
		$(if $(filter regfile,$(GRADE)),wrapper-mutants); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

.PHONY: lane-window handoff picture picture-layout picture-spares signoff-run signoff

# DRC draws
# The sign-off DRC deck checks a sample of the die's windows in each run; --seed draws
# another. Each draw is a run of its own with its own out folder. drc-windows tallies
# which windows the whole run's draw and the seeds' draws covered (our own count).
DRC_SEED ?= 2
DRC_SEEDS ?= 2
DRC_DRAWS_DIR := $(BUILD)/signoff/drc_draws
DRC_WINDOWS_REPORT := $(BUILD)/drc_windows.rpt

drc-draw: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $(DRC_SEED) --out $(DRC_DRAWS_DIR)/seed$(DRC_SEED)

drc-windows: $(FINAL_DEF)
	python3 scripts/drc_windows.py --def $(FINAL_DEF) --draw default=$(SIGNOFF_OUT) \
		$(foreach seed,$(DRC_SEEDS),--draw seed$(seed)=$(DRC_DRAWS_DIR)/seed$(seed)) $(if $(DRC_CHANGED),--changed $(DRC_CHANGED)) \
		--source "make drc-windows (scripts/drc_windows.py)" --output $(DRC_WINDOWS_REPORT)

# the tally refuses a draw whose drc check did not pass and a draw without window clips
test-drc-windows: $(PLACE_DEF)
	! python3 scripts/drc_windows.py --def $(PLACE_DEF) --draw failed=tests/cases/drc_draw_failed \
		--output $(BUILD)/drc_windows_failed.rpt > $(BUILD)/drc_windows_failed.log
	grep -q '^FAIL drc windows: .*drc is FAIL$$' $(BUILD)/drc_windows_failed.log
	! python3 scripts/drc_windows.py --def $(PLACE_DEF) --draw empty=tests/cases/drc_draw_empty \
		--output $(BUILD)/drc_windows_empty.rpt > $(BUILD)/drc_windows_empty.log
	grep -q '^FAIL drc windows: .*holds no window clips$$' $(BUILD)/drc_windows_empty.log

.PHONY: drc-draw drc-windows test-drc-windows

FORCE:
