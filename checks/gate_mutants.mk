# Mutants of the coarse clock gates' enables on the locked testbench: each
# term of each enable removed, each term of the unit's busy flag removed, the
# enable stuck at 1 and the enable left only to the reset. Each mutant is one
# line edited in a copy of the tracked files, run with the sign-off command's
# design and bench checks. A caught mutant fails the bench; survivors are
# listed in the table, not failed. The check fails where an edit does not
# apply exactly once, where the bench fails without a mutant, or where a run
# gives no verdict. It runs outside make signoff.
#   GATE_MUTANTS_ONLY      mutants to run, with commas between them (default all)
#   GATE_MUTANTS_PARALLEL  sign-off runs at once, each on 2 cores (at most 6)

GATE_MUTANTS_DIR := $(abspath $(BUILD))/gate_mutants$(LEVEL_SUFFIX)
GATE_MUTANTS_CONFIG := signoff/bungay_ed$(LEVEL_SUFFIX).toml
GATE_MUTANTS_PARALLEL ?= 6
GATE_MUTANTS_ONLY ?=
GATE_MUTANTS_FAULTS := $(GATE_MUTANTS_DIR)/faults
gate_mutants = python3 tests/cases/gate_mutants.py $(GATE_MUTANTS_CONFIG) --parallel $(GATE_MUTANTS_PARALLEL)

# a copy of the tracked files with an index of its own, so that the script
# can list them, in the folder $(1)
gate_mutants_root = rm -rf $(1) && mkdir -p $(1) \
  && git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(1) \
  && git -C $(1) init -q && git -C $(1) add -A

.PHONY: gate-mutants gate-mutants-faults gate-mutants-fault-twice gate-mutants-fault-missing \
  gate-mutants-fault-baseline gate-mutants-fault-broken

gate-mutants:
	$(gate_mutants) --out $(GATE_MUTANTS_DIR) $(if $(GATE_MUTANTS_ONLY),--only $(GATE_MUTANTS_ONLY))

gate-mutants-faults: gate-mutants-fault-twice gate-mutants-fault-missing gate-mutants-fault-baseline gate-mutants-fault-broken
	@echo "gate-mutants-faults: PASS"

# $(1) fault case, $(2) its arguments, $(3) the message that it must give
define gate_mutants_expect_failure
	@if $(gate_mutants) --out $(GATE_MUTANTS_FAULTS)/$(1) $(2) > $(GATE_MUTANTS_FAULTS)/$(1).log 2>&1; then \
	  cat $(GATE_MUTANTS_FAULTS)/$(1).log; echo "gate-mutants-fault-$(1): the fault case passed"; exit 1; fi
	@grep -q "$(3)" $(GATE_MUTANTS_FAULTS)/$(1).log \
	  || { cat $(GATE_MUTANTS_FAULTS)/$(1).log; echo "gate-mutants-fault-$(1): not reported: $(3)"; exit 1; }
	@grep "FAIL\|$(3)" $(GATE_MUTANTS_FAULTS)/$(1).log | sed 's/^/gate-mutants-fault-$(1): /'
	@echo "gate-mutants-fault-$(1): fails as it must"
endef

# the snapshot gate's line twice in the file: its edit would apply twice
gate-mutants-fault-twice:
	$(call gate_mutants_root,$(GATE_MUTANTS_FAULTS)/twice_root)
	sed -i '/\.enable(snapshot_command /p' $(GATE_MUTANTS_FAULTS)/twice_root/rtl/bungay_ed_body.svh
	$(call gate_mutants_expect_failure,twice,--root $(GATE_MUTANTS_FAULTS)/twice_root --only snapshot_read,snapshot_read: the edit applies 2 times)

# the log gate's line rewritten: its edits no longer find their text
gate-mutants-fault-missing:
	$(call gate_mutants_root,$(GATE_MUTANTS_FAULTS)/missing_root)
	sed -i 's/|| log_read || log_busy ||/|| log_busy || log_read ||/' $(GATE_MUTANTS_FAULTS)/missing_root/rtl/bungay_ed_body.svh
	$(call gate_mutants_expect_failure,missing,--root $(GATE_MUTANTS_FAULTS)/missing_root --only log_read$(comma)log_start,log_start: the edit applies 0 times)

# the checkout's snapshot gate left to the reset alone: the bench fails
# without a mutant, so the script stops before the log mutant that it names
gate-mutants-fault-baseline:
	$(call gate_mutants_root,$(GATE_MUTANTS_FAULTS)/baseline_root)
	sed -i 's/\.enable(snapshot_command || snapshot_read || snapshot_busy || !core_rst_n)/.enable(!core_rst_n)/' \
	  $(GATE_MUTANTS_FAULTS)/baseline_root/rtl/bungay_ed_body.svh
	$(call gate_mutants_expect_failure,baseline,--root $(GATE_MUTANTS_FAULTS)/baseline_root --only log_start,no mutant was run)
	@! grep -q "gate-mutants: log_start: " $(GATE_MUTANTS_FAULTS)/baseline.log \
	  || { echo "gate-mutants-fault-baseline: a mutant ran after the baseline failed"; exit 1; }

# a mutant that does not parse fails the design check, which is no verdict,
# never a caught mutant
gate-mutants-fault-broken:
	@mkdir -p $(GATE_MUTANTS_FAULTS)
	$(call gate_mutants_expect_failure,broken,--only broken --extra broken rtl/ed_snapshot.sv "assign busy = state != IDLE || done;" \
	  "assign busy = state != IDLE || ;",no verdict for 1 of 1 mutants)
