# The log test's snapshot-gap check (design review R15) on faults that it
# must catch. Its R7 part checks the gap between two snapshots' SNAP_TIME,
# and each SNAP_TIME against the TIME_LO write before it, against brackets
# from the bench's own count of clk_core cycles at each register request
# and reg_ack. These rules run the log test at both clocks, then each fault
# in a copy of the checkout's tracked files, at both clocks: each run must
# fail, and on the gap. make signoff runs them among its checks.

GAP_DIR := $(BUILD)/gap_faults
SIGNOFF_CHECKS += gap-faults
GAP_FAULTS := snapshot_time_stops snapshot_time_half_rate snapshot_bracket_up snapshot_bracket_down
GAP_PERIODS := 8.333 7.5
GAP_FAIL := R7: snapshot gap: [0-9]* cycles, outside the bracket

# design and bench sources of the top's description, in the folder $(1)
bench_sources = $(addprefix $(abspath $(1))/,$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(dict.fromkeys(d["files"] + d["bench"]["files"])))' designs/bungay_ed.json))

.PHONY: gap-faults gap-log gap-fault-runs

gap-faults: gap-log gap-fault-runs
	@echo "gap-faults: PASS"

# the log test on the checkout itself, at each clock: it passes, and its R7
# lines give the gap and the bracket
define gap_log_rule
gap-log: gap-log-$(1)
.PHONY: gap-log-$(1)
gap-log-$(1):
	$$(call sim_pass,gap_log_$(1),$$(MODELS) $$(call bench_sources,.),bungay_ed_tb,,,+test=log +seed=7 +period_ns=$(1),BENCH PASS)
	@grep "^R7: " $$(CHECKS_DIR)/gap_log_$(1).log | sed 's/^/gap_log_$(1): /'
endef

# a copy of the tracked files with the fault applied; a hunk that does not
# apply stops the rule
define gap_copy_rule
.PHONY: gap-copy-$(1)
gap-copy-$(1):
	rm -rf $$(GAP_DIR)/$(1) && mkdir -p $$(GAP_DIR)/$(1)
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $$(GAP_DIR)/$(1)
	patch -p1 --forward --no-backup-if-mismatch -s -d $$(GAP_DIR)/$(1) < tests/cases/$(1).patch
endef

# each fault at each clock: the run must fail, and on the snapshot gap
define gap_fault_rule
gap-fault-runs: gap-fault-$(1)-$(2)
.PHONY: gap-fault-$(1)-$(2)
gap-fault-$(1)-$(2): gap-copy-$(1)
	$$(call sim_fault,$(1)_$(2),$$(MODELS) $$(call bench_sources,$$(GAP_DIR)/$(1)),bungay_ed_tb,,,+test=log +seed=7 +period_ns=$(2),BENCH FAIL)
	@grep -q "$$(GAP_FAIL)" $$(CHECKS_DIR)/$(1)_$(2).log || { echo "$(1)_$(2): the snapshot gap was not reported"; exit 1; }
	@grep "^R7: " $$(CHECKS_DIR)/$(1)_$(2).log | sed 's/^/$(1)_$(2): /'
endef

$(foreach period,$(GAP_PERIODS),$(eval $(call gap_log_rule,$(period))))
$(foreach fault,$(GAP_FAULTS),$(eval $(call gap_copy_rule,$(fault))))
$(foreach fault,$(GAP_FAULTS),$(foreach period,$(GAP_PERIODS),$(eval $(call gap_fault_rule,$(fault),$(period)))))
