# Checks of our own that the sign-off command does not make, included by the top Makefile

CHECKS_DIR ?= $(BUILD)/checks
FINAL_DEF ?= $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v

# four-state reset check
XCHECK_TB := scripts/xcheck/xcheck_tb.sv
XCHECK_NETLIST ?= $(FINAL_NETLIST)

# $(call xcheck_sim,sources,log,simulator options)
# The run passes only with a zero exit and its PASS line, so a run that stops
# early or never starts fails too.
xcheck_sim = $(call sim_run,xcheck_tb,$(2),$(SCAN_DIR)/cells.v $(1) $(XCHECK_TB),$(3)); status=$$?; \
	grep -E '^(PASS|FAIL)' $(2) || tail -n 20 $(2); \
	test $$status -eq 0 && grep -q '^PASS xcheck' $(2)

xcheck: $(SCAN_DIR)/cells.v
	@test -n "$(RTL_FILES)" || { echo "FAIL xcheck: design.json lists no RTL"; exit 1; }
	mkdir -p $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck/kit_stubs.py $(CHECKS_DIR)/xcheck/rtl_stubs.v $(RTL_FILES)
	$(call xcheck_sim,$(CHECKS_DIR)/xcheck/rtl_stubs.v rtl/models/*.sv $(RTL_FILES),$(CHECKS_DIR)/xcheck/rtl.log,$(foreach define,$(RTL_DEFINES),"-D$(define)"))

xcheck-netlist: $(SCAN_DIR)/cells.v
	@test -f $(XCHECK_NETLIST) || { echo "FAIL xcheck-netlist: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck/kit_stubs.py $(CHECKS_DIR)/xcheck/netlist_stubs.v $(XCHECK_NETLIST)
	$(call xcheck_sim,$(CHECKS_DIR)/xcheck/netlist_stubs.v rtl/models/*.sv $(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck/netlist.log)

# The check must fail on a copy of the RTL whose AXI slave leaves the write
# response code out of reset.
XCHECK_BAD_PATCH := tests/cases/xcheck_bad.patch
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck/bad

test-xcheck: $(SCAN_DIR)/cells.v
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/
	patch -s -p1 -d $(XCHECK_BAD_DIR) < $(XCHECK_BAD_PATCH)
	python3 scripts/xcheck/kit_stubs.py $(XCHECK_BAD_DIR)/stubs.v $(RTL_FILES)
	! { $(call xcheck_sim,$(XCHECK_BAD_DIR)/stubs.v $(XCHECK_BAD_DIR)/rtl/models/*.sv \
		$(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES)),$(XCHECK_BAD_DIR)/xcheck.log); }
	grep -q '^FAIL axi_bresp' $(XCHECK_BAD_DIR)/xcheck.log

# threshold voltage mix of the routed layout
VT_MIX_DEF ?= $(FINAL_DEF)

vt-mix:
	python3 scripts/vt_mix.py $(VT_MIX_DEF)

# The check must fail on this layout, where 4 of the 10 logic cells are SLVT.
# Its taps, fillers, decap and macro would take the share under the limit if
# they were counted.
VT_MIX_BAD := tests/cases/vt_mix_bad/layout.def

test-vt-mix:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/vt_mix.py $(VT_MIX_BAD) > $(CHECKS_DIR)/vt_mix_bad.log
	cat $(CHECKS_DIR)/vt_mix_bad.log
	grep -q '^FAIL slvt: 40.0%' $(CHECKS_DIR)/vt_mix_bad.log

# standard cells of the routed layout by kind, for the release records
CELL_KINDS_DEF ?= $(FINAL_DEF)
CELL_KINDS_LEF = $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_*.lef) $(patsubst %,$(LEF_DIR)/%.lef,$(MACROS))
cell_kinds = python3 scripts/cell_kinds.py --def $(1) $(addprefix --lef ,$(CELL_KINDS_LEF)) $(addprefix --macro ,$(MACROS))

cell-kinds:
	$(call cell_kinds,$(CELL_KINDS_DEF))

# The report must refuse this layout, whose cell eco_patch3 comes from no known step.
CELL_KINDS_BAD := tests/cases/cell_kinds_bad/layout.def

test-cell-kinds:
	mkdir -p $(CHECKS_DIR)
	! $(call cell_kinds,$(CELL_KINDS_BAD)) > $(CHECKS_DIR)/cell_kinds_bad.log
	cat $(CHECKS_DIR)/cell_kinds_bad.log
	grep -q '^FAIL cell kinds: no kind for instance eco_patch3 ' $(CHECKS_DIR)/cell_kinds_bad.log

.PHONY: xcheck xcheck-netlist test-xcheck vt-mix test-vt-mix cell-kinds test-cell-kinds

# test capture mode timing
# The sign-off command times the functional and shift modes only.
capture-timing: $(FINAL_DEF)
	$(PNR) scripts/capture_timing.tcl

# The report must fail on the placed block, which has no clock tree yet.
test-capture-timing: $(PLACE_DEF)
	mkdir -p $(CHECKS_DIR)
	! CAPTURE_DEF=$(CURDIR)/$(PLACE_DEF) CAPTURE_SPEF=placement $(PNR) scripts/capture_timing.tcl \
		> $(CHECKS_DIR)/capture_timing_bad.log 2>&1
	cat $(CHECKS_DIR)/capture_timing_bad.log
	grep -q '^capture FF hold: .*: FAIL$$' $(CHECKS_DIR)/capture_timing_bad.log

.PHONY: capture-timing test-capture-timing

# worst setup and hold paths of each mode, read from a finished sign-off run
# Nothing is built first. The sign-off output must already be there.
WORST_PATHS_LEVEL ?= $(or $(LEVEL),$(DESIGN))
WORST_PATHS_RPT ?= $(BUILD)/signoff/worst_paths.rpt

worst-paths:
	@test -f $(SIGNOFF_OUT)/report.json || { echo "FAIL worst-paths: no sign-off output in $(SIGNOFF_OUT)"; exit 1; }
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_OUT) --level $(WORST_PATHS_LEVEL) --config $(SIGNOFF_CONFIG) \
		--out $(WORST_PATHS_RPT)

# The report must fail on a hand-made run with a path that has no slack line, a hold figure 3.2 ps off the
# report, a corner without its setup report, a hold report with no path and a configured mode never timed.
WORST_PATHS_BAD := tests/cases/worst_paths_bad

test-worst-paths:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/worst_paths.py --signoff $(WORST_PATHS_BAD) --level worst_paths_bad \
		--config $(WORST_PATHS_BAD)/signoff.toml --out $(CHECKS_DIR)/worst_paths_bad.rpt > /dev/null
	grep '^FAIL' $(CHECKS_DIR)/worst_paths_bad.rpt
	grep -q '^FAIL func SS setup: setup.rpt path 2 .*: no slack line$$' $(CHECKS_DIR)/worst_paths_bad.rpt
	grep -q '^FAIL func FF hold: worst slack 9.3 ps in hold.rpt and 12.5 ps in report.json differ by 3.2 ps$$' \
		$(CHECKS_DIR)/worst_paths_bad.rpt
	grep -q '^FAIL shift SS setup: no report ' $(CHECKS_DIR)/worst_paths_bad.rpt
	grep -q '^FAIL shift SS hold: hold.rpt: no parsable path$$' $(CHECKS_DIR)/worst_paths_bad.rpt
	grep -q '^FAIL capture: mode missing' $(CHECKS_DIR)/worst_paths_bad.rpt
	grep -q '^worst paths: FAIL' $(CHECKS_DIR)/worst_paths_bad.rpt

.PHONY: worst-paths test-worst-paths

# revision field after a metal-only change
# Each run moves the nets of some REVISION bits to their opposite tie cells and
# reads INFO over AXI: the netlist as it is, the bit of the next metal revision
# and all eight bits. Point REVISION_NETLIST at the synthesized netlist with
# REVISION_FLAGS=--add-opposite, because only the layout places revision_alt_<i>.
REVISION_NETLIST ?= $(FINAL_NETLIST)
REVISION_FLAGS ?=
REVISION_DIR := $(CHECKS_DIR)/revision

# $(call revision_run,netlist,bits moved,work folder)
# The run passes only with a zero exit and a summary line ending in PASS.
revision_run = rm -rf $(3) && mkdir -p $(3) && \
	python3 scripts/revision_sim.py $(1) --move $(2) --design $(DESIGN_JSON) $(REVISION_FLAGS) --netlist-out $(3)/netlist.v \
		--testbench-out $(3)/revision_tb.sv && \
	{ $(call sim_run,revision_tb,$(3)/sim.log,$(SCAN_DIR)/cells.v rtl/models/*.sv $(3)/netlist.v $(3)/revision_tb.sv,$(SIM_NO_ASSERTIONS)); \
		status=$$?; \
		grep -E '^revision(_tb)?: ' $(3)/sim.log || { echo "FAIL revision: no summary line in $(3)/sim.log"; tail -n 20 $(3)/sim.log; }; \
		test $$status -eq 0 && grep -qE '^revision: INFO 0x[0-9a-f]{4}_[0-9a-f]{4} expected 0x[0-9a-f]{4}_[0-9a-f]{4} PASS$$' $(3)/sim.log; }

revision-sim: $(SCAN_DIR)/cells.v
	@test -f $(REVISION_NETLIST) || { echo "FAIL revision: no netlist at $(REVISION_NETLIST)"; exit 1; }
	@failed=; \
	for move in none next all; do \
		echo "== revision, bits moved: $$move"; \
		$(call revision_run,$(REVISION_NETLIST),$$move,$(REVISION_DIR)/$$move) || failed="$$failed $$move"; \
	done; \
	test -z "$$failed" || { echo "FAIL revision:$$failed"; exit 1; }

# The check must fail on copies of the netlist with one fault each, and on a netlist that does not exist.
REVISION_BAD_DIR := $(REVISION_DIR)/bad

# $(call revision_bad,case,fault,bits moved,line expected in the output)
revision_bad = echo "== revision, bad case $(1)"; \
	python3 tests/cases/revision_bad/break_revision.py $(REVISION_NETLIST) $(REVISION_BAD_DIR)/$(1).v $(2) && \
	{ ! { $(call revision_run,$(REVISION_BAD_DIR)/$(1).v,$(3),$(REVISION_BAD_DIR)/$(1)); } > $(REVISION_BAD_DIR)/$(1).log 2>&1; } && \
	cat $(REVISION_BAD_DIR)/$(1).log && grep -qE '$(4)' $(REVISION_BAD_DIR)/$(1).log

test-revision-sim: $(SCAN_DIR)/cells.v
	@test -f $(REVISION_NETLIST) || { echo "FAIL revision: no netlist at $(REVISION_NETLIST)"; exit 1; }
	rm -rf $(REVISION_BAD_DIR)
	mkdir -p $(REVISION_BAD_DIR)
	! $(MAKE) --no-print-directory revision-sim REVISION_NETLIST=$(REVISION_BAD_DIR)/missing.v > $(REVISION_BAD_DIR)/missing.log 2>&1
	grep '^FAIL revision: no netlist at ' $(REVISION_BAD_DIR)/missing.log
	$(call revision_bad,cut,cut 4,none,^revision: INFO 0x[^ ]*[xXzZ][^ ]* expected 0x[0-9a-f_]+ FAIL$$)
	$(call revision_bad,swap,swap 0 1,0,^revision: INFO 0x[0-9a-f_]+ expected 0x[0-9a-f_]+ FAIL$$)
	$(call revision_bad,fold,fold 0,0,^FAIL revision: bit 0: 0 of its two tie cells drive a net that is read$$)
	$(call revision_bad,no-ready,no-ready,none,^revision: INFO not read expected 0x[0-9a-f_]+ FAIL$$)
	$(call revision_bad,truncate,truncate,none,^FAIL revision: no summary line in )

.PHONY: revision-sim test-revision-sim

# bench against changes of the RTL and of its design description
# The INFO-reading run must pass with the description's TXF_INFO and fail with another base-layer
# set's value and without it. The underrun mutants and the window variants must each be caught.
BENCH_CHECKS_DIR := $(CHECKS_DIR)/bench

test-bench-info: $(SCAN_DIR)/cells.v
	python3 tests/cases/bench_info/run_info.py --cells $(SCAN_DIR)/cells.v --design $(DESIGN_JSON) \
		--out $(BENCH_CHECKS_DIR)/info

test-underrun-mutants: $(SCAN_DIR)/cells.v
	python3 tests/cases/underrun_mutants/run_mutants.py --cells $(SCAN_DIR)/cells.v --design $(DESIGN_JSON) \
		--out $(BENCH_CHECKS_DIR)/mutants

test-underrun-windows: $(SCAN_DIR)/cells.v
	python3 tests/cases/underrun_windows/run_windows.py --cells $(SCAN_DIR)/cells.v --design $(DESIGN_JSON) \
		--out $(BENCH_CHECKS_DIR)/windows

# The bench and the replay case state no base-layer set: on an RTL copy with REVISION 0x30, the whole
# bench passes under a description that states 0x3007_0813 and fails in every run under one that
# states the RTL's own INFO, and the vectors run fails on copies of the case with one read changed.
# The second run gives the demonstration a bench whose replay skips its INFO read, which it must refuse.
REPLAY_DIR := $(BENCH_CHECKS_DIR)/replay
REPLAY_SKIP := s/^              rd(INFO);$$/              core_wait(1);/

test-replay-revision: $(SCAN_DIR)/cells.v
	python3 tests/cases/replay_revision/run_replay.py --cells $(SCAN_DIR)/cells.v --design $(DESIGN_JSON) \
		--revision 30 --out $(REPLAY_DIR)/given
	mkdir -p $(REPLAY_DIR)
	sed '$(REPLAY_SKIP)' tb/lenana_txf_tb.sv > $(REPLAY_DIR)/skip_info_tb.sv
	test "$$(grep -c '^              core_wait(1);$$' $(REPLAY_DIR)/skip_info_tb.sv)" = 1
	! python3 tests/cases/replay_revision/run_replay.py --cells $(SCAN_DIR)/cells.v --design $(DESIGN_JSON) \
		--revision 30 --bench $(REPLAY_DIR)/skip_info_tb.sv --out $(REPLAY_DIR)/skip_info > $(REPLAY_DIR)/skip_info.log
	grep -E "^stale_info +RTL REVISION 30, TXF_INFO 32'h2007_0813, vectors_mixed: not refused as expected" \
		$(REPLAY_DIR)/skip_info.log
	test "$$(grep -c 'not refused\|did not pass' $(REPLAY_DIR)/skip_info.log)" = 1
	grep -q '^replay revision: FAIL$$' $(REPLAY_DIR)/skip_info.log


# the reference model's worked examples, and the replay cases as its generator writes them
MODEL_DIR := $(CHECKS_DIR)/model

test-model:
	python3 model/test_lenana_txf_model.py
	rm -rf $(MODEL_DIR)
	python3 model/gen_cases.py --out $(MODEL_DIR)
	for kind in ops rows words; do cmp $(MODEL_DIR)/mixed_$$kind.hex tests/cases/mixed_$$kind.hex || exit 1; done

.PHONY: test-bench-info test-underrun-mutants test-underrun-windows test-replay-revision test-model
