# Metal-only change on the base layers, included by the top Makefile after flow/layout.mk
# The base's final DEF must be the one that release 1.2 recorded. The change then maps the
# resynthesized logic onto spare cells, routes only the nets it changed while every other net keeps
# its wiring, and writes the views that the sign-off and the hand-off read.

# base check
# The sha256 of each grade's release 1.2 final DEF, from the release record
BASE_DEF_SHA256_lenana_txf := 6ae0692ea382a63f144532a0c67fb937fa868478010fa89f8729fb9091b04142
BASE_DEF_SHA256_lenana_txf_1g25 := 95384cd049ac58a8700d08f61933e5e194327538b84f5547288da287a68d3a2f
BASE_CHECK := $(METAL_DIR)/base.sha256

$(BASE_CHECK): $(BASE_FINAL_DEF)
	mkdir -p $(@D)
	sha256sum $(BASE_FINAL_DEF) > $@.new
	@grep -q '^$(BASE_DEF_SHA256_$(LEVEL)) ' $@.new || { cat $@.new; rm -f $@.new; \
		echo "FAIL base: $(BASE_FINAL_DEF) is not release 1.2's final DEF (sha256 $(BASE_DEF_SHA256_$(LEVEL)))"; exit 1; }
	mv $@.new $@
	@echo "base: $(BASE_FINAL_DEF) is release 1.2's final DEF"

base-check: $(BASE_CHECK)

# The check must fail on a DEF that differs from the base by one character.
test-base-check: $(BASE_FINAL_DEF)
	mkdir -p $(METAL_DIR)/tests
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN lenana_txf_changed ;/' $(BASE_FINAL_DEF) > $(METAL_DIR)/tests/base_bad.def
	! $(MAKE) --no-print-directory $(METAL_DIR)/tests/base_bad.sha256 BASE_FINAL_DEF=$(METAL_DIR)/tests/base_bad.def \
		BASE_CHECK=$(METAL_DIR)/tests/base_bad.sha256 > $(METAL_DIR)/tests/base_bad.log 2>&1
	grep '^FAIL base: ' $(METAL_DIR)/tests/base_bad.log

# synthesis of the changed RTL
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN).v

$(METAL_SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DESIGN_SHA) $(TOOL_VERSIONS) $(SYNTH_LIBERTY) $(CORE_PERIOD_PS))

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha
	rm -rf $@ $(METAL_SYNTH_DIR)/stages
	printf '%s\n' $(RTL_FILES) > $(METAL_SYNTH_DIR)/rtl.f
	$(call synth_run,$(METAL_SYNTH_DIR),$(METAL_SYNTH_DIR)/rtl.f,$(SYNTH_SDC))
	cat $(METAL_SYNTH_DIR)/cells_by_unit.txt

metal-synth: $(METAL_SYNTH_NETLIST)

.PHONY: base-check test-base-check metal-synth

# plan: the base nets that the patch reads, the spares it takes, and a check of the patched
# netlist against the resynthesized one
METAL_PLAN := $(METAL_DIR)/plan/plan.tsv

$(METAL_DIR)/plan/inputs.sha: $(BASE_CHECK) $(METAL_SYNTH_NETLIST) FORCE
	@$(call stamp,$(BASE_FINAL_DEF) $(BASE_FINAL_DIR)/$(DESIGN).v $(METAL_SYNTH_NETLIST) flow/metal_patch.py \
		scripts/metal_plan.py,$(LIB_DIR))

$(METAL_PLAN): $(METAL_DIR)/plan/inputs.sha
	rm -f $@
	python3 scripts/metal_plan.py --netlist $(BASE_FINAL_DIR)/$(DESIGN).v --def $(BASE_FINAL_DEF) \
		--synthesized $(METAL_SYNTH_NETLIST) --patch flow/metal_patch.py --liberty-dir $(LIB_DIR) \
		--edits $(@D)/edits.tcl --changed $(@D)/changed.txt --plan $@.new
	mv $@.new $@

# edit: the spares and pins reconnected on the base's database
METAL_EDIT_DEF := $(METAL_DIR)/edit/$(DESIGN).def

$(METAL_DIR)/edit/inputs.sha: $(METAL_PLAN) FORCE
	@$(call stamp,$(METAL_PLAN) $(METAL_DIR)/plan/edits.tcl $(METAL_DIR)/plan/changed.txt $(BASE_FINAL_DEF) \
		flow/settings.tcl flow/metal.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(METAL_EDIT_DEF): $(METAL_DIR)/edit/inputs.sha
	rm -f $@
	$(call layout_run,flow/metal.tcl,$(@D)/metal.log)
	grep '^metal:' $(@D)/metal.log

# route: the changed nets alone, with every other net held
METAL_ROUTE_DEF := $(METAL_DIR)/route/$(DESIGN).def

$(METAL_DIR)/route/inputs.sha: $(METAL_EDIT_DEF) FORCE
	@$(call stamp,$(METAL_EDIT_DEF) $(METAL_DIR)/edit/taps.txt flow/settings.tcl flow/metal_route.tcl \
		scripts/metal_hold.py tools/tools.mk,$(TOOL_VERSIONS))

$(METAL_ROUTE_DEF): $(METAL_DIR)/route/inputs.sha
	rm -f $@
	python3 scripts/metal_hold.py scratch --patched $(METAL_EDIT_DEF) --changed $(METAL_DIR)/plan/changed.txt \
		--taps $(METAL_DIR)/edit/taps.txt --output $(@D)/scratch.def
	$(call layout_run,flow/metal_route.tcl,$(@D)/route.log)
	python3 scripts/metal_hold.py splice --patched $(METAL_EDIT_DEF) --routed $(@D)/routed.def \
		--changed $(METAL_DIR)/plan/changed.txt --output $@.new
	mv $@.new $@

# final views, and every margin judged on them as the ECO stage judges the base
$(FINAL_DIR)/inputs.sha: $(METAL_ROUTE_DEF) FORCE
	@$(call stamp,$(METAL_ROUTE_DEF) $(SYNTH_SDC) constraints/shift.sdc flow/settings.tcl flow/metal_final.tcl \
		flow/eco.tcl tools/tools.mk,$(TOOL_VERSIONS) $(CORE_PERIOD_PS))

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	rm -f $@ $(FINAL_DIR)/$(DESIGN).*.spef $(FINAL_DIR)/$(DESIGN).v
	$(call layout_run,flow/metal_final.tcl,$(FINAL_DIR)/final.log)
	grep -E '^(worst slack|tns|Design area)|DPL-0001|violations' $(FINAL_DIR)/final.log
	test ! -s $(FINAL_DIR)/route_drc.rpt || { echo "FAIL metal: router markers in $(FINAL_DIR)/route_drc.rpt"; exit 1; }
	for pass in func:: shift:: func:FF: shift:FF:; do \
		mode=$${pass%%:*}; corners=$$(echo $$pass | cut -d: -f2); \
		env ECO_MODE=$$mode ECO_JUDGE_ONLY=1 ECO_INPUT=$(FINAL_DIR)/$(DESIGN).odb $${corners:+ECO_CORNERS=$$corners} \
			RESULTS_DIR=$(METAL_DIR) $(PNR) flow/eco.tcl > $(FINAL_DIR)/judge_$${mode}$${corners:+_$$corners}.log 2>&1 \
			|| { tail -n 20 $(FINAL_DIR)/judge_$${mode}$${corners:+_$$corners}.log; exit 1; }; \
		grep '^eco' $(FINAL_DIR)/judge_$${mode}$${corners:+_$$corners}.log; \
	done
	cp $(METAL_ROUTE_DEF) $@

metal: $(FINAL_DEF)

.PHONY: metal

# report of the change
METAL_REPORT := $(FINAL_DIR)/metal.rpt
METAL_WIRING := $(FINAL_DIR)/metal_wiring.txt
# In the hand-off the report must carry the sign-off's frozen figures.
METAL_REPORT_SIGNOFF ?= $(wildcard $(SIGNOFF_OUT)/report.json)

metal-report: $(FINAL_DEF)
	python3 scripts/metal_report.py --base $(BASE_FINAL_DEF) --changed $(FINAL_DEF) --plan $(METAL_PLAN) \
		--config $(SIGNOFF_CONFIG) $(if $(METAL_REPORT_SIGNOFF),--signoff $(dir $(METAL_REPORT_SIGNOFF))) \
		--level $(LEVEL) --output $(METAL_REPORT) --wiring-out $(METAL_WIRING)

# The report must fail on a copy of the final DEF with a filler cell moved and a held net's M5 wire
# shifted, and on the frozen check's netlists with one more cell cut off.
test-metal-report: $(FINAL_DEF)
	mkdir -p $(METAL_DIR)/tests
	python3 tests/cases/metal_bad/break_layout.py $(FINAL_DEF) $(METAL_DIR)/tests/metal_bad.def
	! python3 scripts/metal_report.py --base $(BASE_FINAL_DEF) --changed $(METAL_DIR)/tests/metal_bad.def \
		--plan $(METAL_PLAN) --config $(SIGNOFF_CONFIG) --level $(LEVEL) --output $(METAL_DIR)/tests/metal_bad.rpt
	grep '^FAIL' $(METAL_DIR)/tests/metal_bad.rpt
	grep -q '^FAIL 1 cells moved, first FILLER' $(METAL_DIR)/tests/metal_bad.rpt
	grep -q '^FAIL layer M5 is held unchanged by the sign-off configuration, but the change draws on it$$' \
		$(METAL_DIR)/tests/metal_bad.rpt
	python3 tests/cases/metal_bad/break_frozen.py $(SIGNOFF_OUT) $(METAL_DIR)/tests/frozen_bad
	! python3 scripts/metal_report.py --base $(BASE_FINAL_DEF) --changed $(FINAL_DEF) --plan $(METAL_PLAN) \
		--config $(SIGNOFF_CONFIG) --signoff $(METAL_DIR)/tests/frozen_bad --level $(LEVEL) \
		--output $(METAL_DIR)/tests/frozen_bad.rpt
	grep -q "^FAIL the frozen check's cells_removed is 1, and 2 cells changed their connection" \
		$(METAL_DIR)/tests/frozen_bad.rpt

.PHONY: metal-report test-metal-report

# DRC draws over the change: the whole run's draw and seeds from 2 on, until every window that
# holds changed wiring has been drawn or DRC_MAX_SEED is reached
DRC_MAX_SEED ?= 30

drc-metal: $(FINAL_GDS)
	$(MAKE) --no-print-directory metal-report METAL_REPORT_SIGNOFF=
	@seeds=; \
	for seed in $$(seq 2 $(DRC_MAX_SEED)); do \
		seeds="$$seeds $$seed"; \
		test -f $(DRC_DRAWS_DIR)/seed$$seed/report.json || $(MAKE) --no-print-directory drc-draw DRC_SEED=$$seed || exit 1; \
		$(MAKE) --no-print-directory drc-windows DRC_SEEDS="$$seeds" DRC_CHANGED=$(METAL_WIRING) || exit 1; \
		grep -q 'changed windows never drawn: 0$$' $(DRC_WINDOWS_REPORT) && break; \
	done; \
	grep 'changed windows' $(DRC_WINDOWS_REPORT)

.PHONY: drc-metal

# picture of the change: its nets, highlighted whole, over the cells of the area its wiring spans
picture-metal: $(FINAL_DEF)
	$(MAKE) --no-print-directory metal-report METAL_REPORT_SIGNOFF=
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(CURDIR)/runs/$(LEVEL)_metal.png PICTURE_VIEW=metal \
		PICTURE_NETS=$(METAL_DIR)/plan/changed.txt \
		PICTURE_AREA="$$(awk '!/^#/ {if (n++ == 0) {a = c = $$1; b = d = $$2} if ($$1 < a) a = $$1; if ($$1 > c) c = $$1; \
			if ($$2 < b) b = $$2; if ($$2 > d) d = $$2} END {print a - 2, b - 2, c + 2, d + 2}' $(METAL_WIRING))" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit scripts/picture.tcl > $(METAL_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(METAL_DIR)/picture.log; exit 1; }
	test -s runs/$(LEVEL)_metal.png

.PHONY: picture-metal
