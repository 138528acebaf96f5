# Mutants of the register-file derivative's memory wrappers, included by the top Makefile

WRAPPER_MUTANT_CASES ?= tests/cases/wrapper_mutants
WRAPPER_MUTANTS ?= $(basename $(notdir $(wildcard $(WRAPPER_MUTANT_CASES)/*.patch)))
WRAPPER_SURVIVORS := tests/cases/wrapper_mutants/survivors.tsv
WRAPPER_MUTANTS_DIR ?= $(BUILD)/wrapper_mutants
WRAPPER_MUTANT_JOBS ?= 4
WRAPPER_MUTANT_TIMEOUT ?= 900

# bench of the design description
# A run is named after its plusargs, and its plusargs are joined by commas until the recipe.
wrapper_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON) 2>/dev/null)
WRAPPER_BENCH_TOP := $(call wrapper_json,d["bench"]["top"])
WRAPPER_BENCH_FILES := $(call wrapper_json," ".join(d["bench"]["files"]))
WRAPPER_BENCH_RUNS := $(call wrapper_json," ".join("_".join(w.split("=")[-1] for w in p.split()) + "|" + ",".join(p.split()) for p in d["bench"]["plusargs"]))
WRAPPER_PERIOD_NS := $(call wrapper_json,d["clocks"][0]["period_ns"])
# The revision defines hold an apostrophe, so they are quoted for the shell.
WRAPPER_DEFINES := $(shell python3 -c 'import json, shlex, sys; d = json.load(open(sys.argv[1])); print(" ".join(shlex.quote(f"-D{k}={v}") for k, v in {**(d.get("defines") or {}), **d["bench"].get("defines", {})}.items()))' $(DESIGN_JSON) 2>/dev/null)

wrapper_comma := ,
wrapper_run_name = $(firstword $(subst |, ,$(1)))
wrapper_run_args = $(subst $(wrapper_comma), ,$(lastword $(subst |, ,$(1))))

# $(call wrapper_sim,copy folder,run name,plusargs)
# A run passes on a zero exit with BENCH PASS as its last verdict. A hang counts as a failure.
wrapper_sim = timeout $(WRAPPER_MUTANT_TIMEOUT) $(call sim_run,$(WRAPPER_BENCH_TOP),$(1)/$(2).log,$(SCAN_DIR)/cells.v \
	$(WRAPPER_MUTANTS_DIR)/stubs.v $(1)/rtl/models/*.sv $(addprefix $(1)/,$(RTL_FILES)) $(WRAPPER_BENCH_FILES),\
	$(WRAPPER_DEFINES) $(3) +period_ns=$(WRAPPER_PERIOD_NS)) && \
	test "$$(grep '^BENCH ' $(1)/$(2).log | tail -n 1)" = "BENCH PASS"

$(WRAPPER_MUTANTS_DIR)/stubs.v:
	mkdir -p $(@D)
	python3 scripts/xcheck/kit_stubs.py $@ $(RTL_FILES)

# The runs of one copy stop at the first that fails, which kills the mutant.
$(WRAPPER_MUTANTS_DIR)/%/verdict: $(WRAPPER_MUTANTS_DIR)/stubs.v $(SCAN_DIR)/cells.v
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	$(if $(filter original,$*),,patch -s -p1 -F0 --no-backup-if-mismatch -d $(@D) < $(WRAPPER_MUTANT_CASES)/$*.patch)
	@$(foreach run,$(WRAPPER_BENCH_RUNS),\
		$(call wrapper_sim,$(@D),$(call wrapper_run_name,$(run)),$(call wrapper_run_args,$(run))) \
		|| { echo "fail $(call wrapper_run_name,$(run))" > $@; exit 0; };) \
	echo pass > $@

# Every mutant must fail some run, unless the survivors file gives a reason for it, and a
# listed mutant that fails must leave the list.
wrapper-mutants: $(SCAN_DIR)/cells.v
	@case " $(RTL_DEFINES) " in *" TXF_REGFILE_MEMORIES="*) ;; \
		*) echo "FAIL wrapper-mutants: $(DESIGN_JSON) does not define TXF_REGFILE_MEMORIES, run with GRADE=regfile"; exit 1;; esac
	@test -n "$(WRAPPER_MUTANTS)" || { echo "FAIL wrapper-mutants: no mutant in $(WRAPPER_MUTANT_CASES)"; exit 1; }
	rm -rf $(WRAPPER_MUTANTS_DIR)
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(WRAPPER_MUTANT_JOBS) \
		$(patsubst %,$(WRAPPER_MUTANTS_DIR)/%/verdict,original $(WRAPPER_MUTANTS))
	@failed=0; killed=0; known=0; \
	if ! read -r verdict run < $(WRAPPER_MUTANTS_DIR)/original/verdict; then \
		echo "FAIL original: no verdict"; failed=1; \
	elif [ "$$verdict" = pass ]; then \
		echo "original: $(words $(WRAPPER_BENCH_RUNS)) runs pass"; \
	else \
		echo "FAIL original: $$run fails, see $(WRAPPER_MUTANTS_DIR)/original/$$run.log"; failed=1; \
	fi; \
	for name in $(WRAPPER_MUTANTS); do \
		change=$$(head -n 1 $(WRAPPER_MUTANT_CASES)/$$name.patch); \
		reason=$$(awk -F '\t' -v name=$$name '$$1 == name { print $$2 }' $(WRAPPER_SURVIVORS)); \
		if ! read -r verdict run < $(WRAPPER_MUTANTS_DIR)/$$name/verdict; then \
			echo "FAIL $$name: no verdict ($$change)"; failed=1; \
		elif [ "$$verdict" = fail ]; then \
			killed=$$((killed + 1)); echo "$$name: killed by $$run ($$change)"; \
			if [ -n "$$reason" ]; then echo "FAIL $$name: killed, but listed as a known survivor"; failed=1; fi; \
		elif [ -n "$$reason" ]; then \
			known=$$((known + 1)); echo "$$name: survives, known: $$reason"; \
		else \
			echo "FAIL $$name: SURVIVED ($$change)"; failed=1; \
		fi; \
	done; \
	echo "wrapper mutants: $$killed of $(words $(WRAPPER_MUTANTS)) killed, $$known known survivors"; \
	exit $$failed

# The target must fail on a mutant that changes only a comment.
WRAPPER_MUTANTS_BAD_DIR := $(BUILD)/wrapper_mutants_bad

test-wrapper-mutants:
	mkdir -p $(BUILD)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wrapper-mutants \
		WRAPPER_MUTANT_CASES=tests/cases/wrapper_mutants/bad WRAPPER_MUTANTS=comment_only \
		WRAPPER_MUTANTS_DIR=$(WRAPPER_MUTANTS_BAD_DIR) > $(BUILD)/wrapper_mutants_bad.log 2>&1
	cat $(BUILD)/wrapper_mutants_bad.log
	grep -q '^original: ' $(BUILD)/wrapper_mutants_bad.log
	grep -q '^FAIL comment_only: SURVIVED' $(BUILD)/wrapper_mutants_bad.log

.PHONY: wrapper-mutants test-wrapper-mutants
