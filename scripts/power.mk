# Power report of a release from the sign-off's power check, included by the top Makefile

POWER_DIR ?= $(BUILD)/power
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
POWER_LIMITS := signoff/$(LEVEL).limits.toml
# The compact derivative is first laid out in release 2.1, the register-file derivative in 2.2.
POWER_RELEASE ?= $(if $(filter compact,$(GRADE)),2.1,$(if $(filter regfile,$(GRADE)),2.2,2.0))
POWER_REPORT = $(POWER_DIR)/power_$(subst .,_,$(POWER_RELEASE))_$(LEVEL).rpt
POWER_GRADE_1g125 := 1.125 GHz
POWER_GRADE_1g25 := 1.25 GHz
POWER_GRADE_compact := 1.125 GHz compact derivative
POWER_GRADE_regfile := 1.125 GHz register-file derivative
POWER_LIBERTY := $(subst _SS_,_TT_,$(call std_libs,LVT SLVT RVT))

# The workload run takes the RTL, bench and design description from a commit, not from the work
# tree, so that edits in progress there cannot change it.
POWER_REVISION ?= HEAD
POWER_SOURCE = $(POWER_DIR)/source
power_json = $(shell git show $(POWER_REVISION):$(DESIGN_JSON) | python3 -c 'import json, sys; d = json.load(sys.stdin); print($(1))')
POWER_RTL = $(call power_json," ".join(d["files"]))
POWER_BENCH = $(call power_json," ".join(d["bench"]["files"]))
POWER_BENCH_TOP = $(call power_json,d["bench"]["top"])
POWER_PERIOD_NS = $(call power_json,d["clocks"][0]["period_ns"])
# the description's RTL defines (the derivative's TXF_REVISION) and bench defines such as TXF_INFO,
# quoted for the shell as the sign-off passes them
POWER_DEFINES = $(shell git show $(POWER_REVISION):$(DESIGN_JSON) | python3 -c 'import json, shlex, sys; d = json.load(sys.stdin); print(" ".join(shlex.quote(f"-D{k}={v}") for k, v in {**(d.get("defines") or {}), **d["bench"].get("defines", {})}.items()))')
POWER_WORKLOAD = $(shell git show $(POWER_REVISION):signoff/common.toml | python3 -c 'import sys, tomllib; print(tomllib.loads(sys.stdin.read())["power"]["workload"])')
POWER_COMMIT = $(shell git rev-parse --short $(POWER_REVISION))

POWER_COMMAND = make power-report $(strip $(foreach var,GRADE POWER_SIGNOFF POWER_NETLIST POWER_DIR POWER_REVISION POWER_RUNS,$(if $(filter command line,$(origin $(var))), $(var)=$($(var)))))

# $(call power_report_run,sign-off folder,probe log,report,log)
power_report_run = python3 scripts/power_report.py --signoff $(1) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	--liberty $(POWER_LIBERTY) --probe $(2) --sources $(POWER_DIR)/sources.sha256 \
	--grade '$(POWER_GRADE_$(GRADE))' --level $(LEVEL) --release $(POWER_RELEASE) --period-ns $(POWER_PERIOD_NS) \
	--bench '$(POWER_BENCH) at commit $(POWER_COMMIT) (git show), with scripts/power_probe.sv bound into $(DESIGN)' \
	--command '$(POWER_COMMAND)' --out $(3) > $(4) 2>&1

power-run: $(SCAN_DIR)/cells.v
	rm -rf $(POWER_SOURCE)
	mkdir -p $(POWER_SOURCE)
	git archive $(POWER_REVISION) rtl | tar -x -C $(POWER_SOURCE)
	$(foreach file,$(POWER_BENCH),mkdir -p $(dir $(POWER_SOURCE)/$(file)) && git show $(POWER_REVISION):$(file) > $(POWER_SOURCE)/$(file);)
	cd $(POWER_SOURCE) && sha256sum $(POWER_RTL) rtl/models/*.sv $(POWER_BENCH) > ../sources.sha256
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/xcheck/kit_stubs.py $(POWER_DIR)/stubs.v $(addprefix $(POWER_SOURCE)/,$(POWER_RTL))
	$(call sim_run,$(POWER_BENCH_TOP),$(POWER_DIR)/workload.log,$(SCAN_DIR)/cells.v $(POWER_DIR)/stubs.v \
		$(POWER_SOURCE)/rtl/models/*.sv $(addprefix $(POWER_SOURCE)/,$(POWER_RTL) $(POWER_BENCH)) scripts/power_probe.sv,\
		$(POWER_DEFINES) +$(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS)) || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }
	grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/workload.log

# POWER_RUNS=1 also puts the report into runs/
power-report: power-run
	@test -n "$(POWER_GRADE_$(GRADE))" || { echo "no grade name for GRADE=$(GRADE)"; exit 1; }
	$(call power_report_run,$(POWER_SIGNOFF),$(POWER_DIR)/workload.log,$(POWER_REPORT),$(POWER_DIR)/report.log); \
		status=$$?; cat $(POWER_DIR)/report.log; exit $$status
	$(if $(filter 1,$(POWER_RUNS)),cp $(POWER_REPORT) runs/)

# The report must fail on inputs made from the real ones with one fault each, and pass on the real ones.
POWER_BAD_DIR = $(POWER_DIR)/bad

test-power-report: power-run
	rm -rf $(POWER_BAD_DIR)
	python3 tests/cases/power_bad/make_bad.py --signoff $(POWER_SIGNOFF) --probe $(POWER_DIR)/workload.log \
		--out $(POWER_BAD_DIR)
	$(call power_report_run,$(POWER_SIGNOFF),$(POWER_DIR)/workload.log,$(POWER_BAD_DIR)/good.rpt,$(POWER_BAD_DIR)/good.log) \
		|| { cat $(POWER_BAD_DIR)/good.log; echo "FAIL test-power-report: the real inputs fail"; exit 1; }
	@failed=0; while IFS='	' read -r case expected; do \
		folder=$(POWER_BAD_DIR)/$$case; \
		if $(call power_report_run,$$folder/signoff,$$folder/workload.log,$$folder/power.rpt,$$folder/report.log); then \
			echo "FAIL $$case: the report passed"; failed=$$((failed + 1)); \
		elif grep -qE "$$expected" $$folder/report.log; then \
			echo "$$case: refused, $$(grep -m 1 -E "$$expected" $$folder/report.log)"; \
		else \
			echo "FAIL $$case: refused without '$$expected'"; cat $$folder/report.log; failed=$$((failed + 1)); \
		fi; \
	done < $(POWER_BAD_DIR)/cases.tsv; \
	cases=$$(wc -l < $(POWER_BAD_DIR)/cases.tsv); \
	echo "$$((cases - failed)) passed, $$failed failed"; test $$failed -eq 0

.PHONY: power-run power-report test-power-report
