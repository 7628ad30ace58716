# Every locked test on the RTL in the four-state simulator (design review
# R29): each plusargs entry of the top's design file, with its design and
# bench files, runs at the grade's clk_core period (the period of
# TOP_DESIGN). A run passes with exit status 0, BENCH PASS as its last line
# and no BENCH FAIL or error. make signoff runs the check and its fault cases
# at both grades.
#   FOUR_STATE_ROOT  folder whose design file and sources run (default: the
#                    checkout, so the current rtl/ through the design file)
#   FOUR_STATE_MISS  run listed as a miss, named as sign-off names it
#   FOUR_STATE_DIR   logs and verdicts

SIGNOFF_CHECKS += four-state four-state-faults
FOUR_STATE_ROOT ?= .
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_FAULTS = $(CHECKS_DIR)/four_state_faults

# No run is listed as a miss. The search run's harness fault of release 3.0
# (a random loss of lock with no time to relock before the streams stop) is
# mended in the locked testbench, tests/cases/search_relock.patch. The
# listing is kept for a later miss: FOUR_STATE_MISS names the run as sign-off
# names it, FOUR_STATE_CAUSE the expected error.
FOUR_STATE_MISS ?=
FOUR_STATE_CAUSE ?=
FOUR_STATE_MISS_NOTE ?=

# runs of the design file as NAME@PLUSARGS, with ^ for a space in the
# plusargs; NAME is the plusargs without their leading + joined by commas
FOUR_STATE_RUNS := $(shell python3 -c 'import json, sys; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print(" ".join(",".join(word.lstrip("+") for word in run.split()) + "@" + "^".join(run.split()) for run in runs))' \
  $(FOUR_STATE_ROOT)/designs/bungay_ed.json)
FOUR_STATE_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(TOP_DESIGN))
four_state_name = $(firstword $(subst @, ,$(word $(1),$(FOUR_STATE_RUNS))))
four_state_plusargs = $(subst ^, ,$(lastword $(subst @, ,$(word $(1),$(FOUR_STATE_RUNS)))))
four_state_sources = $(addprefix $(FOUR_STATE_ROOT)/,$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(dict.fromkeys(d["files"] + d["bench"]["files"])))' $(FOUR_STATE_ROOT)/designs/bungay_ed.json))
FOUR_STATE_INDEXES := $(shell seq 1 $(words $(FOUR_STATE_RUNS)))
FOUR_STATE_VERDICTS = $(foreach index,$(FOUR_STATE_INDEXES),$(FOUR_STATE_DIR)/$(index).verdict)

.PHONY: four-state four-state-runs four-state-faults four-state-fault-reset four-state-fault-harness

# Each run writes its verdict and goes on, so that one report holds every run;
# the verdicts are judged together below.
define four_state_run
four-state-runs: four-state-run-$(1)
.PHONY: four-state-run-$(1)
four-state-run-$(1):
	@mkdir -p $$(FOUR_STATE_DIR) && rm -f $$(FOUR_STATE_DIR)/$(1).verdict
	@printf '%s\n' $$(MODELS) $$(four_state_sources) > $$(FOUR_STATE_DIR)/$(1).f
	@start=$$$$(date +%s.%N); \
	  $$(call simulate,$$(FOUR_STATE_DIR)/$(1).f,bungay_ed_tb,$$(FOUR_STATE_DIR)/$(1).log,,,$$(call four_state_plusargs,$(1)) +period_ns=$$(FOUR_STATE_PERIOD)); \
	  status=$$$$?; end=$$$$(date +%s.%N); \
	  python3 checks/four_state_judge.py $$(FOUR_STATE_DIR)/$(1).log $$$$status '$$(call four_state_name,$(1))' \
	    $$$$start $$$$end $$(if $$(filter $$(call four_state_name,$(1)),$$(FOUR_STATE_MISS)),'$$(FOUR_STATE_CAUSE)') \
	    > $$(FOUR_STATE_DIR)/$(1).verdict
	@sed 's/^/four-state: /' $$(FOUR_STATE_DIR)/$(1).verdict
endef
$(foreach index,$(FOUR_STATE_INDEXES),$(eval $(call four_state_run,$(index))))

# every run judged, no verdict missing, and the listed miss one of the runs
four-state: four-state-runs
	@test -n "$(FOUR_STATE_INDEXES)" || { echo "four-state: no runs in $(FOUR_STATE_ROOT)/designs/bungay_ed.json"; exit 1; }
	@$(foreach name,$(FOUR_STATE_MISS),echo " $(foreach index,$(FOUR_STATE_INDEXES),$(call four_state_name,$(index))) " \
	  | grep -qF " $(name) " || { echo "four-state: listed miss $(name) is not a run of the design file"; exit 1; };) true
	@runs=$(words $(FOUR_STATE_INDEXES)); \
	  judged=$$(cat $(FOUR_STATE_VERDICTS) 2>/dev/null | wc -l); \
	  misses=$$(cat $(FOUR_STATE_VERDICTS) 2>/dev/null | grep -c '^listed miss: '); \
	  failures=$$(cat $(FOUR_STATE_VERDICTS) 2>/dev/null | grep -vc '^pass: \|^listed miss: '); \
	  if [ $$judged -ne $$runs ] || [ $$failures -ne 0 ]; then \
	    echo "four-state: FAIL ($$judged of $$runs runs judged, $$failures failed, at $(FOUR_STATE_PERIOD) ns)"; exit 1; fi; \
	  $(if $(FOUR_STATE_MISS),echo "four-state: listed miss $(FOUR_STATE_MISS): $(FOUR_STATE_MISS_NOTE)";) \
	  echo "four-state: PASS ($$runs runs at $(FOUR_STATE_PERIOD) ns, listed misses: $$misses)"

# Fault cases, each the whole check on a copy of the sources that the design
# file names and the files that they include (files not yet in git among
# them), which must fail.
four_state_copy = rm -rf $(1) && mkdir -p $(1)/designs && cd $(FOUR_STATE_ROOT) && cp designs/bungay_ed.json $(abspath $(1))/designs/ \
  && cp --parents $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(dict.fromkeys(d["files"] + d["bench"]["files"] + d["bench"]["data"])))' $(FOUR_STATE_ROOT)/designs/bungay_ed.json) \
  $(patsubst $(FOUR_STATE_ROOT)/%,%,$(wildcard $(FOUR_STATE_ROOT)/rtl/*.svh)) $(abspath $(1))/

four-state-faults: four-state-fault-reset four-state-fault-harness
	@echo "four-state-faults: PASS"

# The reset of the memory test's mbist_fail register left out: an unknown
# control output that the four-state runs report and the sign-off simulator's
# two states would hide.
four-state-fault-reset:
	$(call four_state_copy,$(FOUR_STATE_FAULTS)/reset)
	python3 tests/cases/reset_faults.py rtl $(FOUR_STATE_FAULTS)/reset/rtl/ed_mbist.sv "mbist_fail <= 1'b0;" \
	  $(FOUR_STATE_FAULTS)/reset/ed_mbist.sv
	mv $(FOUR_STATE_FAULTS)/reset/ed_mbist.sv $(FOUR_STATE_FAULTS)/reset/rtl/ed_mbist.sv
	@if $(MAKE) --no-print-directory four-state FOUR_STATE_ROOT=$(FOUR_STATE_FAULTS)/reset \
	  FOUR_STATE_DIR=$(FOUR_STATE_FAULTS)/reset_runs > $(FOUR_STATE_FAULTS)/reset.log 2>&1; then \
	  cat $(FOUR_STATE_FAULTS)/reset.log; echo "four-state-fault-reset: the fault case passed"; exit 1; fi
	@grep -q "^four-state: FAIL: .*mbist_done or mbist_fail unknown" $(FOUR_STATE_FAULTS)/reset.log \
	  || { cat $(FOUR_STATE_FAULTS)/reset.log; echo "four-state-fault-reset: the unknown mbist_fail was not reported"; exit 1; }
	@echo "four-state-fault-reset: $$(grep -c 'mbist_done or mbist_fail unknown' $(FOUR_STATE_FAULTS)/reset.log) runs report mbist_fail unknown"
	@grep "^four-state: FAIL (" $(FOUR_STATE_FAULTS)/reset.log | sed 's/^/four-state-fault-reset: /'
	@echo "four-state-fault-reset: fails as it must"

# Release 3.0's harness, taken back out of the testbench: at 8.333 ns lane 1
# of the search run (seed 8) is still in verify when the streams stop, so
# that run fails, and the check fails on it.
four-state-fault-harness:
	$(call four_state_copy,$(FOUR_STATE_FAULTS)/harness)
	patch -p1 --reverse --no-backup-if-mismatch -s -d $(FOUR_STATE_FAULTS)/harness < tests/cases/search_relock.patch
	@if $(MAKE) --no-print-directory four-state FOUR_STATE_ROOT=$(FOUR_STATE_FAULTS)/harness \
	  FOUR_STATE_DIR=$(FOUR_STATE_FAULTS)/harness_runs FOUR_STATE_PERIOD=8.333 \
	  > $(FOUR_STATE_FAULTS)/harness.log 2>&1; then \
	  cat $(FOUR_STATE_FAULTS)/harness.log; echo "four-state-fault-harness: the fault case passed"; exit 1; fi
	@grep -q "^four-state: FAIL: test=search,seed=8 .*verify errors clamped" $(FOUR_STATE_FAULTS)/harness.log \
	  || { cat $(FOUR_STATE_FAULTS)/harness.log; echo "four-state-fault-harness: the search run's failure was not reported"; exit 1; }
	@grep "^four-state: FAIL" $(FOUR_STATE_FAULTS)/harness.log | sed 's/^/four-state-fault-harness: /'
	@echo "four-state-fault-harness: fails as it must"
