# The model and testbench with the bank depth as a parameter (design review
# R35) are a patch against the locked files, tests/cases/bank_depth.patch,
# until the lock takes it. These rules apply it to copies of the checkout's
# tracked files and run the copies.
#   GRADE=120  release 3.0 at 8.333 ns, and the long-pattern configuration
#   GRADE=133  release 3.0 at 7.5 ns
# On release 3.0 every run of the top's design file passes in the sign-off
# simulator (the sign-off command's bench check on the copy), with each run's
# log as the locked bench's but for the lines that the patch adds, and in the
# four-state simulator as make four-state runs it; the two new tests pass
# there too. On the long-pattern RTL (designs/bungay_ed_128k.json) every run
# of the patch's bench section (tests/cases/bank_depth_bench_128k.json)
# passes in both simulators, and memory BIST finds a stuck cell above word
# 511. The lane's bench section (tests/cases/bank_depth_bench_lane_128k.json),
# the same runs at dut.u_lane0, passes in the sign-off simulator's bench check
# of ed_lane_128k. A patch that does not apply, a missing run or a failing run
# fails the check. bank-depth-128k runs the long-pattern top in the sign-off
# simulator alone, for CI, and bank-depth-fault runs the fault cases.

SIGNOFF_CHECKS += bank-depth bank-depth-fault
BANK_DEPTH_DIR ?= $(BUILD)/bank_depth$(LEVEL_SUFFIX)
BANK_DEPTH_PATCH ?= tests/cases/bank_depth.patch
BANK_DEPTH_BENCH_128K := tests/cases/bank_depth_bench_128k.json
BANK_DEPTH_BENCH_LANE_128K := tests/cases/bank_depth_bench_lane_128k.json
BANK_DEPTH_JOBS ?= 4
BANK_DEPTH_PATCHED = $(BANK_DEPTH_DIR)/patched
BANK_DEPTH_LOCKED = $(BANK_DEPTH_DIR)/locked
BANK_DEPTH_MENDED = $(BANK_DEPTH_DIR)/mended
BANK_DEPTH_PERIOD := $(if $(filter 133,$(GRADE)),7.5,8.333)

# In the sign-off simulator the long-pattern configuration's search run
# fails on a fault of the locked harness, not of the depth: its part "verify
# errors clamped" sets ten verify words, and a lane that loses lock on a
# random errored word relocks with ten, but the model goes back to 16 before
# it reads that lock from the log. The 128k's longest pattern draws other
# random errors there than release 3.0's. tests/cases/search_verify_words.patch
# mends the harness for the lock; until the lock takes it, the run is a
# listed miss with this cause, and bank-depth-mended shows it passing with the
# mend in both configurations and simulators.
BANK_DEPTH_MISS_128K := test=search,seed=8
BANK_DEPTH_CAUSE_128K := lane [0-3]: lock reports [0-9]+ verify errors, its 16 verify words hold [0-9]+
BANK_DEPTH_MEND := tests/cases/search_verify_words.patch

.PHONY: bank-depth bank-depth-copy bank-depth-30 bank-depth-30-bench bank-depth-30-four-state bank-depth-30-new
.PHONY: bank-depth-128k bank-depth-128k-copy bank-depth-128k-runs bank-depth-128k-four-state bank-depth-128k-mbist
.PHONY: bank-depth-128k-lane
.PHONY: bank-depth-mended bank-depth-fault

bank-depth: bank-depth-30 bank-depth-mended \
  $(if $(filter 120,$(GRADE)),bank-depth-128k bank-depth-128k-lane bank-depth-128k-four-state bank-depth-128k-mbist)
	@echo "bank-depth: PASS at $(BANK_DEPTH_PERIOD) ns$(if $(filter 120,$(GRADE)), with the long-pattern configuration)"

# the tracked files in $(1), with the patches $(2) applied in turn; a hunk
# that does not apply exactly stops the rule
define bank_depth_copy
	rm -rf $(1) && mkdir -p $(1)
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(1)
	for patch in $(2); do patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -s -d $(1) < $$patch \
	  || { echo "bank-depth: $$patch does not apply"; exit 1; }; done
endef

bank-depth-copy:
	$(call bank_depth_copy,$(BANK_DEPTH_PATCHED),$(BANK_DEPTH_PATCH))
	$(call bank_depth_copy,$(BANK_DEPTH_LOCKED),)
	$(call bank_depth_copy,$(BANK_DEPTH_MENDED),$(BANK_DEPTH_PATCH) $(BANK_DEPTH_MEND))

# the sign-off command's bench check, from the copy's root: $(1) copy, $(2)
# configuration, $(3) folder of its logs and report
bank_depth_bench = cd $(1) && signoff run signoff/$(2).toml --only bench -j $(BANK_DEPTH_JOBS) --out $(abspath $(3)) \
  > $(abspath $(3)).log 2>&1; tail -1 $(abspath $(3)).log

# release 3.0
bank-depth-30: bank-depth-30-bench bank-depth-30-four-state bank-depth-30-new

bank-depth-30-bench: bank-depth-copy
	-$(call bank_depth_bench,$(BANK_DEPTH_PATCHED),bungay_ed$(LEVEL_SUFFIX),$(BANK_DEPTH_DIR)/bench_patched)
	-$(call bank_depth_bench,$(BANK_DEPTH_LOCKED),bungay_ed$(LEVEL_SUFFIX),$(BANK_DEPTH_DIR)/bench_locked)
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_DIR)/bench_patched/report.json $(TOP_DESIGN) \
	  "bank-depth: release 3.0, patched bench, sign-off simulator"
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_DIR)/bench_locked/report.json $(TOP_DESIGN) \
	  "bank-depth: release 3.0, locked bench, sign-off simulator"
	python3 checks/bank_depth_judge.py same $(BANK_DEPTH_DIR)/bench_locked/bench $(BANK_DEPTH_DIR)/bench_patched/bench $(TOP_DESIGN) \
	  "bank-depth: release 3.0, logs"

bank-depth-30-four-state: bank-depth-copy
	@$(MAKE) --no-print-directory four-state FOUR_STATE_ROOT=$(BANK_DEPTH_PATCHED) FOUR_STATE_DIR=$(BANK_DEPTH_DIR)/four_state_30 \
	  GRADE=$(GRADE) > $(BANK_DEPTH_DIR)/four_state_30.log 2>&1; status=$$?; \
	  sed 's/^/bank-depth: release 3.0, patched bench, /' $(BANK_DEPTH_DIR)/four_state_30.log; exit $$status

# Runs are given as NAME@PLUSARGS, with ^ for a space and ~ for a comma.
bank_depth_comma := ,
bank_depth_decode = $(subst ~,$(bank_depth_comma),$(subst ^, ,$(1)))
bank_depth_name = $(firstword $(subst @, ,$(1)))
bank_depth_plusargs = $(lastword $(subst @, ,$(1)))
bank_depth_field = $(word $(2),$(subst @, ,$(1)))
bank_depth_runs = $(shell python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["plusargs"]; \
  print(" ".join(f"{sys.argv[2]}{index}@" + "^".join(run.split()).replace(",", "~") for index, run in enumerate(runs, 1)))' $(1) $(2))

# One run of a copy's bench in the four-state simulator, judged as make
# four-state judges it: $(1) name of the verdict and log, $(2) copy, $(3)
# design file of the copy, $(4) models, $(5) defines, $(6) plusargs, $(7)
# bench section (default: the design file's)
define bank_depth_four_state
	@mkdir -p $(BANK_DEPTH_DIR)/runs && rm -f $(BANK_DEPTH_DIR)/runs/$(1).verdict
	@printf '%s\n' $(4) $(addprefix $(2)/,$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  b = json.load(open(sys.argv[2])) if len(sys.argv) > 2 else d["bench"]; print(" ".join(dict.fromkeys(d["files"] + b["files"])))' \
	  $(3) $(7))) > $(BANK_DEPTH_DIR)/runs/$(1).f
	@start=$$(date +%s.%N); \
	  $(call simulate,$(BANK_DEPTH_DIR)/runs/$(1).f,bungay_ed_tb,$(BANK_DEPTH_DIR)/runs/$(1).log,$(5),,$(call bank_depth_decode,$(6)) +period_ns=$(BANK_DEPTH_PERIOD)); \
	  status=$$?; end=$$(date +%s.%N); \
	  python3 checks/four_state_judge.py $(BANK_DEPTH_DIR)/runs/$(1).log $$status '$(call bank_depth_decode,$(6))' $$start $$end \
	    > $(BANK_DEPTH_DIR)/runs/$(1).verdict
	@sed 's/^/bank-depth: four-state: /' $(BANK_DEPTH_DIR)/runs/$(1).verdict
endef

# every verdict present and a pass: $(1) names, $(2) what they are
bank_depth_verdicts = for name in $(1); do \
    grep -q '^pass: ' $(BANK_DEPTH_DIR)/runs/$$name.verdict 2>/dev/null \
      || { echo "bank-depth: $(2): FAIL $$name: $$(cat $(BANK_DEPTH_DIR)/runs/$$name.verdict 2>/dev/null || echo 'no verdict')"; exit 1; }; \
  done; \
  echo "bank-depth: $(2): PASS (four-state simulator at $(BANK_DEPTH_PERIOD) ns, runs passed: $(words $(1)))"

# the same on names and a label given to make, for the fault cases
.PHONY: bank-depth-verdicts
bank-depth-verdicts:
	@$(call bank_depth_verdicts,$(BANK_DEPTH_NAMES),$(BANK_DEPTH_WHAT))

# the new tests at release 3.0's depth
BANK_DEPTH_NEW := 30_long_patterns@+test=long_patterns^+seed=13 30_bist_time@+test=bist_time^+seed=14
BANK_DEPTH_NEW_NAMES := $(foreach run,$(BANK_DEPTH_NEW),$(call bank_depth_name,$(run)))

define bank_depth_new_rule
bank-depth-30-new: bank-depth-run-$(call bank_depth_name,$(1))
.PHONY: bank-depth-run-$(call bank_depth_name,$(1))
bank-depth-run-$(call bank_depth_name,$(1)): bank-depth-copy
	$$(call bank_depth_four_state,$(call bank_depth_name,$(1)),$$(BANK_DEPTH_PATCHED),$$(BANK_DEPTH_PATCHED)/designs/bungay_ed.json,$$(MODELS),,$(call bank_depth_plusargs,$(1)))
endef
$(foreach run,$(BANK_DEPTH_NEW),$(eval $(call bank_depth_new_rule,$(run))))

bank-depth-30-new:
	@$(call bank_depth_verdicts,$(BANK_DEPTH_NEW_NAMES),release 3.0 new tests)

# The long-pattern configuration: the patched copy with its design file's
# bench section replaced by the patch's, since the lock still holds release
# 3.0's bench.
BANK_DEPTH_128K_DESIGN = $(BANK_DEPTH_PATCHED)/designs/bungay_ed_128k.json
BANK_DEPTH_128K_MODELS = $(CELL_MODELS) $(SRAM_CORE_MODEL) $(SRAM_MODEL) $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
BANK_DEPTH_128K_STUCK = $(CELL_MODELS) $(SRAM_CORE_MODEL) $(SRAM_MODEL) checks/sram_1024x64_stuck_model.sv

# the configuration's design file and sign-off configuration in copy $(1),
# with the patch's bench section, or its run $(2) alone
define bank_depth_128k_section
	@test -f $(1)/designs/bungay_ed_128k.json && test -f $(1)/signoff/bungay_ed_128k.toml \
	  || { echo "bank-depth: the long-pattern configuration's design file or sign-off configuration is missing"; exit 1; }
	python3 checks/bank_depth_judge.py section $(1)/designs/bungay_ed_128k.json $(BANK_DEPTH_BENCH_128K) \
	  $(1)/designs/bungay_ed_128k.json $(2)
endef

bank-depth-128k-copy: bank-depth-copy
	$(call bank_depth_128k_section,$(BANK_DEPTH_PATCHED),)

bank-depth-128k: bank-depth-128k-copy
	-$(call bank_depth_bench,$(BANK_DEPTH_PATCHED),bungay_ed_128k,$(BANK_DEPTH_DIR)/bench_128k)
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_DIR)/bench_128k/report.json $(BANK_DEPTH_128K_DESIGN) \
	  "bank-depth: long-pattern configuration, sign-off simulator" $(BANK_DEPTH_MISS_128K) '$(BANK_DEPTH_CAUSE_128K)'

# The lane's bench check on the same copy, with ed_lane_128k.json's section
# replaced. That bench builds the top's RTL, so the lane's configuration
# names the top's 512x64 log banks beside its own 1024x64.
BANK_DEPTH_LANE_128K_DESIGN = $(BANK_DEPTH_PATCHED)/designs/ed_lane_128k.json

bank-depth-128k-lane: bank-depth-128k-copy
	python3 checks/bank_depth_judge.py lane $(BANK_DEPTH_BENCH_LANE_128K) $(BANK_DEPTH_BENCH_128K) \
	  designs/bungay_ed_128k.json designs/ed_lane_128k.json
	python3 checks/bank_depth_judge.py section $(BANK_DEPTH_LANE_128K_DESIGN) $(BANK_DEPTH_BENCH_LANE_128K) $(BANK_DEPTH_LANE_128K_DESIGN)
	-$(call bank_depth_bench,$(BANK_DEPTH_PATCHED),ed_lane_128k,$(BANK_DEPTH_DIR)/bench_lane_128k)
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_DIR)/bench_lane_128k/report.json $(BANK_DEPTH_LANE_128K_DESIGN) \
	  "bank-depth: long-pattern lane, sign-off simulator" $(BANK_DEPTH_MISS_128K) '$(BANK_DEPTH_CAUSE_128K)'

# every run of the patch's bench section in the four-state simulator
BANK_DEPTH_128K_RUNS := $(call bank_depth_runs,$(BANK_DEPTH_BENCH_128K),128k_)
BANK_DEPTH_128K_NAMES := $(foreach run,$(BANK_DEPTH_128K_RUNS),$(call bank_depth_name,$(run)))

define bank_depth_128k_rule
bank-depth-128k-runs: bank-depth-run-$(call bank_depth_name,$(1))
.PHONY: bank-depth-run-$(call bank_depth_name,$(1))
bank-depth-run-$(call bank_depth_name,$(1)): bank-depth-128k-copy
	$$(call bank_depth_four_state,$(call bank_depth_name,$(1)),$$(BANK_DEPTH_PATCHED),$$(BANK_DEPTH_128K_DESIGN),$$(BANK_DEPTH_128K_MODELS),LONG_PATTERNS,$(call bank_depth_plusargs,$(1)),$$(BANK_DEPTH_BENCH_128K))
endef
$(foreach run,$(BANK_DEPTH_128K_RUNS),$(eval $(call bank_depth_128k_rule,$(run))))

bank-depth-128k-four-state: bank-depth-128k-runs
	@test $(words $(BANK_DEPTH_128K_NAMES)) -gt 0 || { echo "bank-depth: no runs in $(BANK_DEPTH_BENCH_128K)"; exit 1; }
	@$(call bank_depth_verdicts,$(BANK_DEPTH_128K_NAMES),long-pattern configuration)

# Memory BIST with a stuck cell above word 511: lane 0's bank E at word 512
# and lane 3's bank O at word 1,023, each reported in its own fail bit of
# MBIST_STATUS[25:16] alone, the model saying that it planted the fault once
BANK_DEPTH_STUCK := 128k_stuck_lane0_even@u_lane0.u_bank_even@512@001 128k_stuck_lane3_odd@u_lane3.u_bank_odd@1023@080
BANK_DEPTH_STUCK_NAMES := $(foreach bank,$(BANK_DEPTH_STUCK),$(call bank_depth_field,$(bank),1))

define bank_depth_stuck_rule
bank-depth-128k-mbist: bank-depth-run-$(call bank_depth_field,$(1),1)
.PHONY: bank-depth-run-$(call bank_depth_field,$(1),1)
bank-depth-run-$(call bank_depth_field,$(1),1): bank-depth-128k-copy
	$$(call bank_depth_four_state,$(call bank_depth_field,$(1),1),$$(BANK_DEPTH_PATCHED),$$(BANK_DEPTH_128K_DESIGN),$$(BANK_DEPTH_128K_STUCK),LONG_PATTERNS,+test=bist_time^+seed=15^+sram_fault=$(call bank_depth_field,$(1),2)^+sram_fault_word=$(call bank_depth_field,$(1),3)^+expect_mbist_fails=$(call bank_depth_field,$(1),4),$$(BANK_DEPTH_BENCH_128K))
	@test "$$$$(grep -c '^sram fault: ' $$(BANK_DEPTH_DIR)/runs/$(call bank_depth_field,$(1),1).log)" = 1 \
	  || { echo "fail: the stuck cell of $(call bank_depth_field,$(1),2) was not planted in exactly one SRAM" \
	       > $$(BANK_DEPTH_DIR)/runs/$(call bank_depth_field,$(1),1).verdict; }
endef
$(foreach bank,$(BANK_DEPTH_STUCK),$(eval $(call bank_depth_stuck_rule,$(bank))))

bank-depth-128k-mbist:
	@$(call bank_depth_verdicts,$(BANK_DEPTH_STUCK_NAMES),memory BIST with a stuck cell above word 511)

# The search run with the harness mended as well, in both simulators: release
# 3.0 at the grade's period and, at 120 MHz, the long-pattern configuration.
BANK_DEPTH_SEARCH := +test=search^+seed=8
bank-depth-mended: bank-depth-copy
	python3 -c 'import json, sys; path = sys.argv[1]; d = json.load(open(path)); \
	  d["bench"]["plusargs"] = [run for run in d["bench"]["plusargs"] if run.split()[:2] == ["+test=search", "+seed=8"]]; \
	  json.dump(d, open(path, "w"), indent=2)' $(BANK_DEPTH_MENDED)/designs/bungay_ed$(LEVEL_SUFFIX).json
	-$(call bank_depth_bench,$(BANK_DEPTH_MENDED),bungay_ed$(LEVEL_SUFFIX),$(BANK_DEPTH_DIR)/bench_mended_30)
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_DIR)/bench_mended_30/report.json \
	  $(BANK_DEPTH_MENDED)/designs/bungay_ed$(LEVEL_SUFFIX).json "bank-depth: release 3.0, mended harness, sign-off simulator"
	$(call bank_depth_four_state,mended_30_search,$(BANK_DEPTH_MENDED),$(BANK_DEPTH_MENDED)/designs/bungay_ed.json,$(MODELS),,$(BANK_DEPTH_SEARCH))
ifeq ($(GRADE),120)
	$(call bank_depth_128k_section,$(BANK_DEPTH_MENDED),$(BANK_DEPTH_MISS_128K))
	-$(call bank_depth_bench,$(BANK_DEPTH_MENDED),bungay_ed_128k,$(BANK_DEPTH_DIR)/bench_mended_128k)
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_DIR)/bench_mended_128k/report.json \
	  $(BANK_DEPTH_MENDED)/designs/bungay_ed_128k.json "bank-depth: long-pattern configuration, mended harness, sign-off simulator"
	$(call bank_depth_four_state,mended_128k_search,$(BANK_DEPTH_MENDED),$(BANK_DEPTH_MENDED)/designs/bungay_ed_128k.json,$(BANK_DEPTH_128K_MODELS),LONG_PATTERNS,$(BANK_DEPTH_SEARCH),$(BANK_DEPTH_BENCH_128K))
endif
	@$(call bank_depth_verdicts,mended_30_search $(if $(filter 120,$(GRADE)),mended_128k_search),mended harness)

# Fault cases, each of which must fail, in a folder of their own:
# - a patch whose context does not match the locked files exactly
# - the patched bench set to the long-pattern depth on release 3.0's RTL, in
#   both simulators
# - that bench report with every item set to pass, and then one run taken
#   out of it or one run listed as a miss, and a four-state verdict that is
#   missing
# - a lane bench section without the top's run of long_patterns
# - at 120 MHz, memory BIST on the long-pattern configuration with a stuck
#   cell at word 777 of lane 1's bank O that the run does not expect
# - at 120 MHz, long_patterns with a cell stuck at 1 in bit 5 of word 512 of
#   lane 2's bank E: word 1,024 of its 65,537-bit pattern, which the loader
#   pads, where bit 5 is pattern bit 4 and 0 in that run's pattern
BANK_DEPTH_FAULTS = $(BANK_DEPTH_DIR)/faults
bank_depth_fails = if $(1) > $(BANK_DEPTH_FAULTS)/$(2).log 2>&1; then cat $(BANK_DEPTH_FAULTS)/$(2).log; \
    echo "bank-depth-fault: $(2): the fault case passed"; exit 1; fi; \
  grep -q "$(3)" $(BANK_DEPTH_FAULTS)/$(2).log || { cat $(BANK_DEPTH_FAULTS)/$(2).log; \
    echo "bank-depth-fault: $(2): failed without reporting its fault"; exit 1; }; \
  echo "bank-depth-fault: $(2): $$(grep -m1 "$(3)" $(BANK_DEPTH_FAULTS)/$(2).log)"

bank-depth-fault:
	rm -rf $(BANK_DEPTH_FAULTS) && mkdir -p $(BANK_DEPTH_FAULTS)/runs
	sed 's/^ \(  localparam int LANE_COUNT = \)4;$$/ \15;/' $(BANK_DEPTH_PATCH) > $(BANK_DEPTH_FAULTS)/context.patch
	@! cmp -s $(BANK_DEPTH_PATCH) $(BANK_DEPTH_FAULTS)/context.patch || { echo "bank-depth-fault: the context was not changed"; exit 1; }
	@$(call bank_depth_fails,$(MAKE) --no-print-directory bank-depth-copy BANK_DEPTH_PATCH=$(BANK_DEPTH_FAULTS)/context.patch \
	  BANK_DEPTH_DIR=$(BANK_DEPTH_FAULTS)/context,context,context.patch does not apply)
	$(call bank_depth_copy,$(BANK_DEPTH_FAULTS)/depth,$(BANK_DEPTH_PATCH))
	sed -i 's/^  localparam int BANK_WORDS = 512;$$/  localparam int BANK_WORDS = 1024;/' $(BANK_DEPTH_FAULTS)/depth/tb/bungay_ed_tb.sv
	@test "$$(grep -c 'BANK_WORDS = 1024;' $(BANK_DEPTH_FAULTS)/depth/tb/bungay_ed_tb.sv)" = 2 \
	  || { echo "bank-depth-fault: the depth was not changed"; exit 1; }
	-$(call bank_depth_bench,$(BANK_DEPTH_FAULTS)/depth,bungay_ed$(LEVEL_SUFFIX),$(BANK_DEPTH_FAULTS)/bench_depth)
	@$(call bank_depth_fails,python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_FAULTS)/bench_depth/report.json $(TOP_DESIGN) \
	  depth,depth_sign_off,depth: FAIL test=search$(bank_depth_comma)seed=8)
	@grep "^depth: FAIL test=" $(BANK_DEPTH_FAULTS)/depth_sign_off.log | cut -c1-150 | sed 's/^/bank-depth-fault: /'
	@$(MAKE) --no-print-directory bank-depth-run-30_bist_time BANK_DEPTH_DIR=$(BANK_DEPTH_FAULTS) \
	  BANK_DEPTH_PATCHED=$(BANK_DEPTH_FAULTS)/depth -o bank-depth-copy > /dev/null
	@$(call bank_depth_fails,$(MAKE) --no-print-directory bank-depth-verdicts BANK_DEPTH_DIR=$(BANK_DEPTH_FAULTS) \
	  BANK_DEPTH_NAMES=30_bist_time BANK_DEPTH_WHAT=depth,depth_four_state,depth: FAIL 30_bist_time: FAIL)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); check = r["checks"]["bench"]; check["status"] = "pass"; \
	  [item.update(status="pass") for item in check["items"]]; json.dump(r, open(sys.argv[2], "w")); \
	  check["items"] = [item for item in check["items"] if item["name"] != "run/test=log,seed=7"]; json.dump(r, open(sys.argv[3], "w"))' \
	  $(BANK_DEPTH_FAULTS)/bench_depth/report.json $(BANK_DEPTH_FAULTS)/all_pass.json $(BANK_DEPTH_FAULTS)/one_missing.json
	python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_FAULTS)/all_pass.json $(TOP_DESIGN) "bank-depth-fault: the report with every item passing"
	@$(call bank_depth_fails,python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_FAULTS)/one_missing.json $(TOP_DESIGN) \
	  missing,missing_run,missing: FAIL test=log$(bank_depth_comma)seed=7: missing from the report)
	@$(call bank_depth_fails,python3 checks/bank_depth_judge.py bench $(BANK_DEPTH_FAULTS)/all_pass.json $(TOP_DESIGN) \
	  listed test=search$(bank_depth_comma)seed=8 '$(BANK_DEPTH_CAUSE_128K)',listed_miss_passed,the listed miss passed)
	echo "pass: a run" > $(BANK_DEPTH_FAULTS)/runs/present.verdict
	@$(call bank_depth_fails,$(MAKE) --no-print-directory bank-depth-verdicts BANK_DEPTH_DIR=$(BANK_DEPTH_FAULTS) \
	  BANK_DEPTH_NAMES="present absent" BANK_DEPTH_WHAT=verdicts,missing_verdict,verdicts: FAIL absent: no verdict)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["plusargs"] = [run for run in d["plusargs"] if "long_patterns" not in run]; json.dump(d, open(sys.argv[2], "w"))' \
	  $(BANK_DEPTH_BENCH_LANE_128K) $(BANK_DEPTH_FAULTS)/lane_section.json
	@$(call bank_depth_fails,python3 checks/bank_depth_judge.py lane $(BANK_DEPTH_FAULTS)/lane_section.json $(BANK_DEPTH_BENCH_128K) \
	  designs/bungay_ed_128k.json designs/ed_lane_128k.json,lane_section,lane bench section: FAIL plusargs)
ifeq ($(GRADE),120)
	@$(MAKE) --no-print-directory bank-depth-128k-copy > $(BANK_DEPTH_FAULTS)/copy_128k.log 2>&1 \
	  || { cat $(BANK_DEPTH_FAULTS)/copy_128k.log; exit 1; }
	$(call bank_depth_four_state,128k_stuck_unexpected,$(BANK_DEPTH_PATCHED),$(BANK_DEPTH_128K_DESIGN),$(BANK_DEPTH_128K_STUCK),LONG_PATTERNS,+test=bist_time^+seed=15^+sram_fault=u_lane1.u_bank_odd^+sram_fault_word=777,$(BANK_DEPTH_BENCH_128K))
	@grep -q '^sram fault: ' $(BANK_DEPTH_DIR)/runs/128k_stuck_unexpected.log || { echo "bank-depth-fault: the stuck cell was not planted"; exit 1; }
	@$(call bank_depth_fails,$(MAKE) --no-print-directory bank-depth-verdicts BANK_DEPTH_NAMES=128k_stuck_unexpected \
	  BANK_DEPTH_WHAT=stuck,stuck_unexpected,stuck: FAIL 128k_stuck_unexpected: FAIL)
	$(call bank_depth_four_state,128k_stuck_padding,$(BANK_DEPTH_PATCHED),$(BANK_DEPTH_128K_DESIGN),$(BANK_DEPTH_128K_STUCK),LONG_PATTERNS,+test=long_patterns^+seed=5^+sram_fault=u_lane2.u_bank_even^+sram_fault_word=512,$(BANK_DEPTH_BENCH_128K))
	@grep -q '^sram fault: .*u_lane2\.u_bank_even\.' $(BANK_DEPTH_DIR)/runs/128k_stuck_padding.log || { echo "bank-depth-fault: the stuck cell was not planted"; exit 1; }
	@$(call bank_depth_fails,$(MAKE) --no-print-directory bank-depth-verdicts BANK_DEPTH_NAMES=128k_stuck_padding \
	  BANK_DEPTH_WHAT=padding,stuck_padding,padding: FAIL 128k_stuck_padding: FAIL)
	@grep -m1 '^ERROR .*: L = 65537: [1-9][0-9]* errors' $(BANK_DEPTH_DIR)/runs/128k_stuck_padding.log | sed 's/^/bank-depth-fault: stuck_padding: /' | grep . \
	  || { echo "bank-depth-fault: stuck_padding: the run failed without errors in the compare at 65,537 bits"; exit 1; }
endif
	@echo "bank-depth-fault: PASS (each fault case fails as it must)"
