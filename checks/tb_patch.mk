# The correction of the log test's snapshot check (design review R15) is kept
# as a patch for the locked testbench. These rules apply it to a copy of the
# checkout, run the patched log test at both clocks, and run it on four
# faults that the new check must catch.

TB_PATCH := patches/testbench.patch
PATCH_DIR := $(BUILD)/patched
PATCH_COPY := $(PATCH_DIR)/project
PATCH_FAULTS := snapshot_time_stops snapshot_time_half_rate snapshot_bracket_up snapshot_bracket_down
PATCH_PERIODS := 8.333 7.5
PATCH_GAP_FAIL := R7: snapshot gap: [0-9]* cycles, outside the bracket

# design and bench sources of the top's description, in the folder $(1)
bench_sources = $(addprefix $(abspath $(1))/,$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(dict.fromkeys(d["files"] + d["bench"]["files"])))' designs/bungay_ed.json))

.PHONY: tb-patch tb-patch-copy tb-patch-log tb-patch-faults

tb-patch: tb-patch-log tb-patch-faults
	@echo "tb-patch: PASS"

# the checkout's tracked files with the patch applied; a hunk that does not
# apply stops the rule
tb-patch-copy:
	rm -rf $(PATCH_DIR) && mkdir -p $(PATCH_COPY)
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(PATCH_COPY)
	patch -p1 --forward --no-backup-if-mismatch -s -d $(PATCH_COPY) < $(TB_PATCH)

# the patched log test at each clock
define patch_log_rule
tb-patch-log: tb-patch-log-$(1)
.PHONY: tb-patch-log-$(1)
tb-patch-log-$(1): tb-patch-copy
	$$(call sim_pass,patch_log_$(1),$$(MODELS) $$(call bench_sources,$$(PATCH_COPY)),bungay_ed_tb,,,+test=log +seed=7 +period_ns=$(1),BENCH PASS)
	@grep "^R7: " $$(CHECKS_DIR)/patch_log_$(1).log | sed 's/^/patch_log_$(1): /'
endef

# each fault in a copy of the patched copy, at each clock: the run must fail,
# and on the snapshot gap
define patch_fault_copy_rule
.PHONY: tb-patch-copy-$(1)
tb-patch-copy-$(1): tb-patch-copy
	rm -rf $$(PATCH_DIR)/$(1) && cp -a $$(PATCH_COPY) $$(PATCH_DIR)/$(1)
	patch -p1 --forward --no-backup-if-mismatch -s -d $$(PATCH_DIR)/$(1) < tests/cases/$(1).patch
endef

define patch_fault_rule
tb-patch-faults: tb-patch-fault-$(1)-$(2)
.PHONY: tb-patch-fault-$(1)-$(2)
tb-patch-fault-$(1)-$(2): tb-patch-copy-$(1)
	$$(call sim_fault,$(1)_$(2),$$(MODELS) $$(call bench_sources,$$(PATCH_DIR)/$(1)),bungay_ed_tb,,,+test=log +seed=7 +period_ns=$(2),BENCH FAIL)
	@grep -q "$$(PATCH_GAP_FAIL)" $$(CHECKS_DIR)/$(1)_$(2).log || { echo "$(1)_$(2): the snapshot gap was not reported"; exit 1; }
	@grep "^R7: " $$(CHECKS_DIR)/$(1)_$(2).log | sed 's/^/$(1)_$(2): /'
endef

$(foreach period,$(PATCH_PERIODS),$(eval $(call patch_log_rule,$(period))))
$(foreach fault,$(PATCH_FAULTS),$(eval $(call patch_fault_copy_rule,$(fault))))
$(foreach fault,$(PATCH_FAULTS),$(foreach period,$(PATCH_PERIODS),$(eval $(call patch_fault_rule,$(fault),$(period)))))
