# Layout stages, included by the top Makefile after FLOORPLAN_DEF, PLACE_DEF and PLACE_NETLIST

LAYOUT_ENV := RESULTS_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC)
# the level's own settings over flow/settings.tcl, where it has any (the compact derivative)
LEVEL_SETTINGS := $(wildcard flow/levels/$(LEVEL).tcl)
PDN_DEF := $(BUILD)/pdn/$(DESIGN).def

# Runs one stage script and shows the end of its log when it fails.
# $(call layout_run,script,log)
layout_run = $(LAYOUT_ENV) $(PNR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# floorplan
$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	@$(call stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/south_pins.txt flow/scan_swap.tcl tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(FLOORPLAN_DEF): $(BUILD)/floorplan/inputs.sha
	rm -f $@
	$(call layout_run,flow/floorplan.tcl,$(@D)/floorplan.log)
	grep '^floorplan:' $(@D)/floorplan.log

# power grid
$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DEF) FORCE
	@$(call stamp,$(FLOORPLAN_DEF) flow/settings.tcl $(LEVEL_SETTINGS) flow/pdn.tcl tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(PDN_DEF): $(BUILD)/pdn/inputs.sha
	rm -f $@
	$(call layout_run,flow/pdn.tcl,$(@D)/pdn.log)

# placement
$(BUILD)/place/inputs.sha: $(PDN_DEF) FORCE
	@$(call stamp,$(PDN_DEF) $(SYNTH_SDC) flow/settings.tcl $(LEVEL_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_zones.tcl \
		tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(PLACE_DEF): $(BUILD)/place/inputs.sha
	rm -f $@ $(PLACE_NETLIST)
	$(call layout_run,flow/place.tcl,$(@D)/place.log)
	grep -E '^(scan_stitch|spares|worst slack|tns|Design area)' $(@D)/place.log

$(PLACE_NETLIST): $(PLACE_DEF)
	test -f $@

pdn: $(PDN_DEF)

# floorplan and scan targets
check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --level $(LEVEL) --settings flow/settings.tcl --floorplan $(FLOORPLAN_DEF) \
		--placed $(PLACE_DEF) --chains $(BUILD)/place/scan_chains.txt

# The check must fail on this layout, which has a row and a cell in the keep-out, a gearbox
# bank turned the wrong way and unbalanced chains.
BAD_FLOORPLAN := tests/cases/floorplan_bad
# It must also fail on this level's own layout under another level's targets: the compact
# derivative's outline and utilization on a speed grade, and a speed grade's utilization on the
# derivative.
OTHER_LEVEL := $(if $(filter lenana_txf_compact,$(LEVEL)),lenana_txf,lenana_txf_compact)
# The register-file derivative keeps its own settings for that run, since the other levels' macro
# views do not hold its macros.
OTHER_LEVEL_SETTINGS := $(if $(filter lenana_txf_regfile,$(LEVEL)),$(LEVEL),$(OTHER_LEVEL))

test-check-floorplan: $(PLACE_DEF)
	mkdir -p $(BUILD)/tests
	! LEVEL=$(OTHER_LEVEL_SETTINGS) python3 scripts/check_floorplan.py --level $(OTHER_LEVEL) --settings flow/settings.tcl \
		--floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --chains $(BUILD)/place/scan_chains.txt \
		> $(BUILD)/tests/check_floorplan_other.log
	cat $(BUILD)/tests/check_floorplan_other.log
	grep -q '^level $(OTHER_LEVEL)$$' $(BUILD)/tests/check_floorplan_other.log
	grep -q '^FAIL utilization' $(BUILD)/tests/check_floorplan_other.log
	$(if $(filter lenana_txf_compact,$(OTHER_LEVEL)),grep -q '^FAIL outline' $(BUILD)/tests/check_floorplan_other.log)
	$(if $(filter lenana_txf_compact,$(OTHER_LEVEL)),grep -q '^ *die area .* is outside 22872 to 22873 um2$$' $(BUILD)/tests/check_floorplan_other.log)
	! LEVEL=lenana_txf python3 scripts/check_floorplan.py --level lenana_txf --settings flow/settings.tcl \
		--floorplan $(BAD_FLOORPLAN)/layout.def \
		--placed $(BAD_FLOORPLAN)/layout.def --chains $(BAD_FLOORPLAN)/scan_chains.txt \
		> $(BUILD)/tests/check_floorplan_bad.log
	cat $(BUILD)/tests/check_floorplan_bad.log
	grep -q '^FAIL keep-out' $(BUILD)/tests/check_floorplan_bad.log
	grep -q '^FAIL macros' $(BUILD)/tests/check_floorplan_bad.log
	grep -q '^FAIL scan chains' $(BUILD)/tests/check_floorplan_bad.log

# congestion map of the placed block, from the placement stage's global route guides
CONGESTION_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(MACROS))
CONGESTION_PNG ?= $(BUILD)/place/congestion.png

congestion-map: $(PLACE_DEF)
	python3 scripts/congestion_map.py --def $(PLACE_DEF) --guide $(BUILD)/place/$(DESIGN).guide \
		$(addprefix --lef ,$(CONGESTION_LEFS)) --output $(CONGESTION_PNG) --title "$(LEVEL) placed"

picture-congestion:
	$(MAKE) --no-print-directory congestion-map CONGESTION_PNG=runs/$(LEVEL)_congestion.png

# The map must refuse a guide file with one broken line.
test-congestion-map:
	mkdir -p $(BUILD)/tests
	python3 scripts/congestion_map.py --def tests/cases/congestion_bad/layout.def --guide tests/cases/congestion_bad/good.guide \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $(BUILD)/tests/congestion_good.png
	! python3 scripts/congestion_map.py --def tests/cases/congestion_bad/layout.def --guide tests/cases/congestion_bad/bad.guide \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $(BUILD)/tests/congestion_bad.png \
		> $(BUILD)/tests/congestion_bad.log 2>&1
	cat $(BUILD)/tests/congestion_bad.log
	grep -q "^ERROR: .*bad.guide:6: cannot parse guide line" $(BUILD)/tests/congestion_bad.log
	test ! -e $(BUILD)/tests/congestion_bad.png

.PHONY: pdn check-floorplan test-check-floorplan congestion-map picture-congestion test-congestion-map

# clock tree and timing repair
CTS_DEF := $(BUILD)/cts/$(DESIGN).def

$(BUILD)/cts/inputs.sha: $(PLACE_DEF) FORCE
	@$(call stamp,$(PLACE_DEF) $(SYNTH_SDC) flow/settings.tcl $(LEVEL_SETTINGS) flow/cts.tcl tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(CTS_DEF): $(BUILD)/cts/inputs.sha
	rm -f $@
	$(call layout_run,flow/cts.tcl,$(@D)/cts.log)
	grep -E '^(cts: [0-9]|worst slack|tns|Design area)' $(@D)/cts.log

cts: $(CTS_DEF)

.PHONY: cts

# routing
ROUTE_DEF := $(BUILD)/route/$(DESIGN).def

$(BUILD)/route/inputs.sha: $(CTS_DEF) FORCE
	@$(call stamp,$(CTS_DEF) $(SYNTH_SDC) flow/settings.tcl $(LEVEL_SETTINGS) flow/route.tcl tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(ROUTE_DEF): $(BUILD)/route/inputs.sha
	rm -f $@
	$(call layout_run,flow/route.tcl,$(@D)/route.log)
	grep -E '^(worst slack|tns|Violations left)|GRT-9038\] Overflow:' $(@D)/route.log | tail -n 8

route: $(ROUTE_DEF)

# post-route repair on extracted parasitics
# The stage fails when the repair leaves a margin short, a limit broken or a router marker.
ECO_DEF := $(BUILD)/eco/$(DESIGN).def

$(BUILD)/eco/inputs.sha: $(ROUTE_DEF) FORCE
	@$(call stamp,$(ROUTE_DEF) $(SYNTH_SDC) constraints/shift.sdc flow/settings.tcl $(LEVEL_SETTINGS) flow/eco.tcl $(ECO_REPAIR_HOOK) \
		tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

# Passes: the functional mode's repair, scan shift's on its result, each mode at FF alone with
# its constraints read as sign-off reads them, and the functional mode judged again. A pass after
# the first that finds every margin met writes nothing.
$(ECO_DEF): $(BUILD)/eco/inputs.sha
	rm -f $@
	ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(call layout_run,flow/eco.tcl,$(@D)/eco.log)
	grep -E '^eco' $(@D)/eco.log
	ECO_MODE=shift ECO_INPUT=$(@D)/$(DESIGN).odb ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
		$(call layout_run,flow/eco.tcl,$(@D)/eco_shift.log)
	grep -E '^eco' $(@D)/eco_shift.log
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_CORNERS=FF ECO_INPUT=$(@D)/$(DESIGN).odb ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
			$(call layout_run,flow/eco.tcl,$(@D)/eco_$${mode}_ff.log); \
		grep -E '^eco' $(@D)/eco_$${mode}_ff.log; \
	done
	ECO_JUDGE_ONLY=1 ECO_INPUT=$(@D)/$(DESIGN).odb $(call layout_run,flow/eco.tcl,$(@D)/eco_judge.log)
	grep -E '^eco' $(@D)/eco_judge.log

eco: $(ECO_DEF)

# fill, final checks and views
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v

$(FINAL_DIR)/inputs.sha: $(ECO_DEF) FORCE
	@$(call stamp,$(ECO_DEF) $(SYNTH_SDC) flow/settings.tcl $(LEVEL_SETTINGS) flow/final.tcl tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	rm -f $@ $(FINAL_DIR)/$(DESIGN).*.spef $(FINAL_DIR)/$(DESIGN).v
	$(call layout_run,flow/final.tcl,$(@D)/final.log)
	grep -E '^(worst slack|tns|Design area|Violations left)|DPL-0001' $(@D)/final.log

$(FINAL_NETLIST): $(FINAL_DEF)
	test -f $@

final: $(FINAL_DEF)

# GDS, with the kit's cell layouts merged in
PYTHON_EXE ?= python3
LEF_DIR := $(PLATFORM_DIR)/lef
GDS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(patsubst %,$(LEF_DIR)/%.lef,$(MACROS))
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/gds.sha: $(FINAL_DEF) FORCE
	@$(call stamp,$(FINAL_DEF) flow/gds.py,$(GDS_LEFS) $(CELL_GDS))

$(FINAL_GDS): $(FINAL_DIR)/gds.sha
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(CELL_GDS)) --allow-empty '^fake' \
		--output $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -n 1 $(FINAL_DIR)/gds.log

gds: $(FINAL_GDS)

.PHONY: route eco final gds

# core_clk insertion and skew on the final views
clock-report: $(FINAL_DEF)
	$(PNR) scripts/clock_report.tcl

# The check must fail on the placed block, which has no clock tree yet: the
# clock port's driver then loads every clock pin of its domain.
test-clock-report: $(PLACE_DEF)
	mkdir -p $(BUILD)/checks
	! CLOCK_DEF=$(CURDIR)/$(PLACE_DEF) CLOCK_SPEF=placement $(PNR) scripts/clock_report.tcl \
		> $(BUILD)/checks/clock_report_bad.log 2>&1
	grep -E '^core_clk +registers|clock report' $(BUILD)/checks/clock_report_bad.log
	grep -q '^clock report SS: FAIL$$' $(BUILD)/checks/clock_report_bad.log
	grep -q '^clock report FF: FAIL$$' $(BUILD)/checks/clock_report_bad.log
	grep -q '^clock transition at TT: .* at the clock pins .*: FAIL$$' $(BUILD)/checks/clock_report_bad.log

# The check must fail on the final layout once the gate in front of one SRAM clock pin is fed from
# near the root of the tree, while the registers alone stay within the limits, and pass without it.
CLOCK_SRAM_HOOK := tests/cases/clock_sram_early/move_gate.tcl

test-clock-report-sram: $(FINAL_DEF)
	mkdir -p $(BUILD)/checks
	! CLOCK_HOOK=$(CURDIR)/$(CLOCK_SRAM_HOOK) $(PNR) scripts/clock_report.tcl \
		> $(BUILD)/checks/clock_report_sram.log 2>&1
	grep -E '^clock_sram_early|^core_clk +(registers|all)|over all|clock report' $(BUILD)/checks/clock_report_sram.log
	for corner in SS FF; do \
		grep -q "^core_clk at $$corner over all .*: FAIL$$" $(BUILD)/checks/clock_report_sram.log || exit 1; \
		grep -q "^clock report $$corner: FAIL$$" $(BUILD)/checks/clock_report_sram.log || exit 1; \
	done
	pin=$$(sed -n 's/^clock_sram_early: .* in front of //p' $(BUILD)/checks/clock_report_sram.log | sort -u); \
	test -n "$$pin"; \
	awk -v pin="$$pin" '$$1 == "core_clk" && $$2 == "registers" { rows++; if ($$6 > 350 || $$7 > 80) bad = 1 } \
		$$1 == "core_clk" && $$2 == "all" { alls++; if ($$8 != pin) bad = 1 } \
		END { exit !(rows == 3 && alls == 3 && !bad) }' $(BUILD)/checks/clock_report_sram.log
	$(PNR) scripts/clock_report.tcl > $(BUILD)/checks/clock_report_sram_good.log 2>&1
	grep -q '^clock report: PASS$$' $(BUILD)/checks/clock_report_sram_good.log
	@echo "clock report: fails with one SRAM clock pin ahead of the registers, passes without it"

.PHONY: clock-report test-clock-report test-clock-report-sram

# spare cells
# Every spare and tie cell with its place and group, and the revision field's tie cells, from the
# final layout, with checks of their ties, open outputs, kept areas, reach and size.
SPARE_REPORT := $(FINAL_DIR)/spares.rpt

spare-report: $(FINAL_DEF)
	SPARE_REPORT=$(SPARE_REPORT) SCAN_CHAIN_LIST=$(SCAN_CHAINS) LEVEL=$(LEVEL) \
		$(call layout_run,scripts/spare_report.tcl,$(FINAL_DIR)/spare_report.log)
	tail -n 1 $(FINAL_DIR)/spare_report.log

# The report must fail on the placed block once a hook has untied an input, used an output, moved a
# spare into the PLL keep-out, freed one for repair and removed a revision bit's opposite cell.
SPARE_BAD_HOOK := tests/cases/spares_bad/break.tcl

test-spare-report: $(PLACE_DEF)
	mkdir -p $(BUILD)/checks
	! SPARE_DATABASE=$(BUILD)/place/$(DESIGN).odb SPARE_HOOK=$(SPARE_BAD_HOOK) SPARE_REPORT=$(BUILD)/checks/spares_bad.rpt \
		LEVEL=$(LEVEL) $(LAYOUT_ENV) $(PNR) scripts/spare_report.tcl > $(BUILD)/checks/spares_bad.log 2>&1
	grep '^FAIL' $(BUILD)/checks/spares_bad.rpt
	grep -q '^FAIL spare_g000_nand2_1/A is not on spare_g000_low$$' $(BUILD)/checks/spares_bad.rpt
	grep -q '^FAIL spare_g000_nand2_1 is not kept from repair$$' $(BUILD)/checks/spares_bad.rpt
	grep -q '^FAIL spare_g001_nor2_3/Y drives spares_bad_used$$' $(BUILD)/checks/spares_bad.rpt
	grep -q '^FAIL spare_g002_xor2_12 lies in keep-out$$' $(BUILD)/checks/spares_bad.rpt
	grep -q '^FAIL revision bit 3 lacks its tie cell or its opposite cell$$' $(BUILD)/checks/spares_bad.rpt
	grep -q '^spare report: FAIL$$' $(BUILD)/checks/spares_bad.rpt

.PHONY: spare-report test-spare-report

# The ECO stage must fail on the routed block when its repair does nothing, since
# extraction reads SRAM input and register hold there below the margins, in the
# functional mode, in scan shift and at FF alone, and when no setup path is left timed
# after the repair.
ECO_BAD_DIR := $(BUILD)/tests/eco_bad

test-eco: $(ROUTE_DEF)
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	ln -s $(abspath $(BUILD)/route) $(ECO_BAD_DIR)/route
	! RESULTS_DIR=$(ECO_BAD_DIR) ECO_REPAIR_HOOK=tests/cases/eco_bad/no_repair.tcl $(PNR) flow/eco.tcl \
		> $(ECO_BAD_DIR)/eco.log 2>&1
	grep -E '^eco|short of' $(ECO_BAD_DIR)/eco.log
	grep -q 'eco: short of .*SRAM input hold at FF' $(ECO_BAD_DIR)/eco.log
	! RESULTS_DIR=$(ECO_BAD_DIR) ECO_REPAIR_HOOK=tests/cases/eco_bad/untimed.tcl $(PNR) flow/eco.tcl \
		> $(ECO_BAD_DIR)/untimed.log 2>&1
	grep -E '^eco|no setup path' $(ECO_BAD_DIR)/untimed.log
	grep -q 'eco: no setup path timed at SS' $(ECO_BAD_DIR)/untimed.log
	! ECO_MODE=shift RESULTS_DIR=$(ECO_BAD_DIR) ECO_REPAIR_HOOK=tests/cases/eco_bad/no_repair.tcl $(PNR) flow/eco.tcl \
		> $(ECO_BAD_DIR)/shift.log 2>&1
	grep -E '^eco|short of' $(ECO_BAD_DIR)/shift.log
	grep -q 'eco: shift short of .*register hold at FF' $(ECO_BAD_DIR)/shift.log
	! ECO_CORNERS=FF RESULTS_DIR=$(ECO_BAD_DIR) ECO_REPAIR_HOOK=tests/cases/eco_bad/no_repair.tcl $(PNR) flow/eco.tcl \
		> $(ECO_BAD_DIR)/ff.log 2>&1
	grep -E '^eco|short of' $(ECO_BAD_DIR)/ff.log
	grep -q 'eco: FF alone short of .*register hold at FF' $(ECO_BAD_DIR)/ff.log

.PHONY: test-eco
