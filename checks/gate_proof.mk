# Proofs of the top's coarse clock gates (the specification, Coarse clock
# gates; design review R26). Each gated unit runs on the ungated clock with
# every input free, its gate's enable is computed as the top's body computes it,
# and no flop of the unit may change at an edge that the closed gate would
# stop. The request proof holds the masters' shared request choice, on the
# top's register side with its coarse gates: the host, the snapshot unit and
# the loader never start transfers in one cycle. The checks do not depend on
# the grade, and make signoff runs them at both.
#
# Every proof and fault case runs in both configurations, bungay_ed with
# 512-word pattern banks and bungay_ed_128k with 1,024, each with the units'
# widths of checks/proof/gate_widths_CONFIG.f (parameters of the units) and
# .vh (the harnesses' port widths). A unit port or exposed register whose
# width differs from the harness's fails the run, so a parameter that does
# not take effect is seen.
GATE_PROOF_CONFIGS := bungay_ed bungay_ed_128k
gate_proof_dir = $(BUILD)/gate_proof$(patsubst bungay_ed%,%,$(1))
gate_proof_fault_dir = $(BUILD)/gate_proof_fault$(patsubst bungay_ed%,%,$(1))
GATE_PROOF_GROUPS := log snapshot loader mbist master request
GATE_PROOF_RTL_log := ed_pkg.sv ed_clock_gate.sv ed_event_fifo.sv ed_event_log.sv
GATE_PROOF_RTL_snapshot := ed_pkg.sv ed_clock_gate.sv ed_snapshot.sv
GATE_PROOF_RTL_loader := ed_pkg.sv ed_clock_gate.sv ed_loader.sv
GATE_PROOF_RTL_mbist := ed_pkg.sv ed_clock_gate.sv ed_mbist.sv
GATE_PROOF_RTL_master := ed_pkg.sv ed_clock_gate.sv ed_bus_master.sv
GATE_PROOF_RTL_request := ed_pkg.sv ed_sync.sv ed_clock_gate.sv ed_reg_bridge.sv ed_reg_file.sv ed_bus_master.sv \
  ed_snapshot.sv ed_loader.sv ed_event_fifo.sv ed_event_log.sv

# The prove tasks of each group. Each k-induction task runs two solver
# processes, and sby gets a job for each process, at most 8.
GATE_PROOF_PROVE_master := prove_master0 prove_master1 prove_master2 prove_master3
gate_proof_prove = $(or $(GATE_PROOF_PROVE_$(1)),prove)
gate_proof_jobs = $(if $(filter master,$(1)),8,$(if $(filter request,$(1)),2,3))

# One fault case for each term of each gate's enable, named GROUP_TERM, with
# the patch checks/proof/gate_GROUP_TERM_fault.patch to the harness (a term
# of the top) or to the unit (a term of its busy output). Each must fail the
# group's proof on held with a trace from reset. log_end_short removes
# active_end with banks of 4 entries, since a full bank of 512 entries lies
# beyond the base case's depth; log_end removes it at full size, where only
# the induction step can fail.
GATE_PROOF_FAULTS := log_mask log_start log_entry log_read log_queues log_dropped log_write log_swap \
  log_end_short log_issue log_wait log_done log_sum log_apply log_bist_wait \
  snapshot_command snapshot_read snapshot_state snapshot_done \
  loader_start loader_entry loader_state loader_done \
  mbist_enable mbist_state mbist_wait \
  master_host master_snapshot master_loader master_request master_own_request master_own_answer master_done

SIGNOFF_CHECKS += gate-proof gate-proof-fault

.PHONY: gate-proof gate-proof-fault

# $(1) folder, $(2) group, $(3) patch for the copy of the sources, $(4) tasks,
# $(5) configuration, $(6) widths files in place of the configuration's
define gate_proof_run
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp checks/proof/gate_$(2).sby checks/proof/ed_$(2)_gate_proof.sv checks/proof/sg13g2_slgcp_1.sv $(1)/
	@cp checks/proof/gate_registers.tcl $(1)/
	@cp $(or $(6),checks/proof/gate_widths_$(5)).f $(1)/gate_widths.f
	@cp $(or $(6),checks/proof/gate_widths_$(5)).vh $(1)/gate_widths.vh
	@cp $(addprefix rtl/,$(GATE_PROOF_RTL_$(2))) $(1)/rtl/
	$(if $(3),@patch -d $(1) -p1 -s --no-backup-if-mismatch < $(3))
	@cd $(1) && { start=$$(date +%s); sby -f -j $(call gate_proof_jobs,$(2)) gate_$(2).sby $(4) > sby.log 2>&1; \
	  echo $$? > sby.rc; echo $$(($$(date +%s) - start)) > sby.time; }
	@cd $(1) && sby gate_$(2).sby --statusfmt csv --latest > properties.csv
endef

# the harness's widths against the unit's, in every task of the run in $(1)
define gate_proof_widths
	@cd $(1) && logs=$$(ls gate_$(2)_*/model/design.log 2>/dev/null); \
	  [ -n "$$logs" ] || { echo "gate-proof: $(2) ($(3)): no design log"; exit 1; }; \
	  ! grep -h "Resizing cell port" $$logs | sort -u | sed 's/^/gate-proof: $(2) ($(3)): /' | grep . \
	  || { echo "gate-proof: $(2) ($(3)): a port of the unit differs in width from the harness's"; exit 1; }
endef

# Every task must pass, every assertion must be listed as PASS in each prove
# task, and every cover must be reached. $(1) group, $(2) configuration.
define gate_proof_check
	$(call gate_proof_run,$(call gate_proof_dir,$(2))/$(1),$(1),,$(call gate_proof_prove,$(1)) cover,$(2))
	$(call gate_proof_widths,$(call gate_proof_dir,$(2))/$(1),$(1),$(2))
	@sed -n 's/^.*\] base: \(registers of .*\)$$/$(1) ($(2)): \1/p' $(call gate_proof_dir,$(2))/$(1)/sby.log | sort -u
	@awk -F, 'NR > 1 { sub(/^ed_[a-z]*_gate_proof\./, "", $$5); printf "%-9s %-14s %-14s %-7s %-20s %-8s %7.2f s\n", "$(1)", "$(2)", $$2, $$7, $$5, $$8, $$1 }' \
	  $(call gate_proof_dir,$(2))/$(1)/properties.csv
	@cd $(call gate_proof_dir,$(2))/$(1) && failed=0; \
	  [ "$$(cat sby.rc)" = 0 ] || { echo "gate-proof: $(1): sby returned $$(cat sby.rc)"; failed=1; }; \
	  for task in $(call gate_proof_prove,$(1)) cover; do \
	    [ "$$(cut -d' ' -f1 gate_$(1)_$$task/status 2>/dev/null)" = PASS ] || { echo "gate-proof: $(1): $$task did not pass"; failed=1; }; \
	  done; \
	  asserts=$$(sed -n 's/^ *\([a-z_]*\): assert .*/\1/p' ed_$(1)_gate_proof.sv); \
	  covers=$$(sed -n 's/^ *\([a-z_]*\): cover .*/\1/p' ed_$(1)_gate_proof.sv); \
	  [ -n "$$asserts" ] && [ -n "$$covers" ] || { echo "gate-proof: $(1): no assertion or cover found"; failed=1; }; \
	  for label in $$asserts; do \
	    for task in $(call gate_proof_prove,$(1)); do \
	      grep -q "^[^,]*,$$task,prove,[^,]*,ed_$(1)_gate_proof\.$$label,[^,]*,ASSERT,PASS," properties.csv \
	        || { echo "gate-proof: $(1): $$label is not proven in $$task"; failed=1; }; \
	    done; \
	  done; \
	  for label in $$covers; do \
	    grep -q "^[^,]*,cover,cover,[^,]*,ed_$(1)_gate_proof\.$$label,[^,]*,COVER,PASS," properties.csv \
	      || { echo "gate-proof: $(1): $$label is not reached"; failed=1; }; \
	  done; \
	  ! awk -F, 'NR > 1 && $$8 != "PASS"' properties.csv | grep -q . || { echo "gate-proof: $(1): a property did not pass"; failed=1; }; \
	  [ $$failed = 0 ] || { tail -20 sby.log; exit 1; }
	@echo "gate-proof: $(1) ($(2)): PASS in $$(cat $(call gate_proof_dir,$(2))/$(1)/sby.time) s"

endef

gate-proof:
	$(foreach config,$(GATE_PROOF_CONFIGS),$(foreach group,$(GATE_PROOF_GROUPS),$(call gate_proof_check,$(group),$(config))))
	@echo "gate-proof: PASS"

# $(1) fault case, $(2) configuration. Each prove task of the group must
# fail, and its base case must name held with a trace from reset. Where the
# induction step fails in the same second, the prover's property table keeps
# only the induction trace, so the base case's step is then read from its
# summary.
define gate_fault_case
	$(call gate_proof_run,$(call gate_proof_fault_dir,$(2))/$(1),$(firstword $(subst _, ,$(1))),checks/proof/gate_$(1)_fault.patch,$(call gate_proof_prove,$(firstword $(subst _, ,$(1)))),$(2))
	$(call gate_proof_widths,$(call gate_proof_fault_dir,$(2))/$(1),$(firstword $(subst _, ,$(1))),$(2))
	@cd $(call gate_proof_fault_dir,$(2))/$(1) && group=$(firstword $(subst _, ,$(1))); \
	  if [ "$$(cat sby.rc)" = 0 ]; then echo "gate-proof-fault: the proof passed on $(1) ($(2))"; exit 1; fi; \
	  for task in $(call gate_proof_prove,$(firstword $(subst _, ,$(1)))); do \
	    [ "$$(cut -d' ' -f1 gate_$${group}_$$task/status 2>/dev/null)" = FAIL ] \
	      || { tail -20 sby.log; echo "gate-proof-fault: $$task did not fail on $(1) ($(2))"; exit 1; }; \
	    step=$$(sed -n "s/^[^,]*,$$task,prove,[^,]*,ed_$${group}_gate_proof\.held,[^,]*,ASSERT,FAIL,[^,]*\/trace\.[a-z]*,\([0-9]*\)$$/\1/p" properties.csv); \
	    [ -n "$$step" ] || step=$$(awk -v task="[gate_$${group}_$$task]" -v held="ed_$${group}_gate_proof.held" \
	      '$$3 == task && $$4 == "summary:" && $$5 == "counterexample" { base = ($$7 == "[basecase]:"); next } \
	       $$3 == task && base && $$5 == "failed" && $$7 == held && $$(NF - 1) == "step" { print $$NF; exit }' sby.log); \
	    [ -n "$$step" ] || { tail -20 sby.log; echo "gate-proof-fault: $$task did not fail on held from reset on $(1) ($(2))"; exit 1; }; \
	    echo "gate-proof-fault: $(1) ($(2)): $$task fails on held at step $$step"; \
	  done

endef

# The log's proof with active_end removed at full size: the base case passes,
# and the induction step must fail on held.
define gate_fault_induction
	$(call gate_proof_run,$(call gate_proof_fault_dir,$(2))/$(1),log,checks/proof/gate_$(1)_fault.patch,prove,$(2))
	$(call gate_proof_widths,$(call gate_proof_fault_dir,$(2))/$(1),log,$(2))
	@cd $(call gate_proof_fault_dir,$(2))/$(1) && \
	  if [ "$$(cat sby.rc)" = 0 ]; then echo "gate-proof-fault: the proof passed on $(1) ($(2))"; exit 1; fi; \
	  [ "$$(cut -d' ' -f1 gate_log_prove/status 2>/dev/null)" = UNKNOWN ] \
	    || { tail -20 sby.log; echo "gate-proof-fault: prove did not end undecided on $(1) ($(2))"; exit 1; }; \
	  grep -q "^[^,]*,prove,prove,[^,]*,ed_log_gate_proof\.held,[^,]*,ASSERT,FAIL,[^,]*\/trace_induct\.[a-z]*," properties.csv \
	    || { tail -20 sby.log; echo "gate-proof-fault: the induction step did not fail on held on $(1) ($(2))"; exit 1; }
	@echo "gate-proof-fault: $(1) ($(2)): the induction step fails on held"

endef

# The snapshot unit answering a command at once lets the host start a window
# transfer while the copy runs. The folded model names its outputs in the
# order of the witness file.
define gate_fault_request
	$(call gate_proof_run,$(call gate_proof_fault_dir,$(2))/$(1),request,checks/proof/gate_$(1)_fault.patch,prove,$(2))
	$(call gate_proof_widths,$(call gate_proof_fault_dir,$(2))/$(1),request,$(2))
	@cd $(call gate_proof_fault_dir,$(2))/$(1) && \
	  if [ "$$(cat sby.rc)" = 0 ]; then echo "gate-proof-fault: the proof passed on $(1) ($(2))"; exit 1; fi; \
	  [ "$$(cut -d' ' -f1 gate_request_prove/status 2>/dev/null)" = FAIL ] \
	    || { tail -20 sby.log; echo "gate-proof-fault: prove did not fail on $(1) ($(2))"; exit 1; }; \
	  output=$$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame .*/\1/p' gate_request_prove/engine_0/logfile.txt); \
	  failed=$$(python3 -c 'import json, sys; asserts = json.load(open(sys.argv[1]))["asserts"]; print(asserts[int(sys.argv[2]) % len(asserts)][-1].lstrip("\\"))' \
	    gate_request_prove/model/design_aiger.ywa "$$output" 2>/dev/null); \
	  [ "$$failed" = one_requester ] \
	    || { tail -20 sby.log; echo "gate-proof-fault: prove failed on '$$failed', not on one_requester, on $(1) ($(2))"; exit 1; }; \
	  echo "gate-proof-fault: $(1) ($(2)): prove fails on one_requester"

endef

# The long-pattern log proof with the position's width left out of the units'
# parameters: the unit keeps 16 bits against the harness's 17, and the width
# check must fail the run.
define gate_fault_widths
	@mkdir -p $(call gate_proof_fault_dir,bungay_ed_128k)
	@grep -v POSITION_WIDTH checks/proof/gate_widths_bungay_ed_128k.f > $(call gate_proof_fault_dir,bungay_ed_128k)/widths_short.f
	@cp checks/proof/gate_widths_bungay_ed_128k.vh $(call gate_proof_fault_dir,bungay_ed_128k)/widths_short.vh
	$(call gate_proof_run,$(call gate_proof_fault_dir,bungay_ed_128k)/widths,log,,prove,bungay_ed_128k,$(call gate_proof_fault_dir,bungay_ed_128k)/widths_short)
	@if $(MAKE) --no-print-directory gate-proof-widths-check GATE_PROOF_WIDTHS_DIR=$(call gate_proof_fault_dir,bungay_ed_128k)/widths \
	  > $(call gate_proof_fault_dir,bungay_ed_128k)/widths.log 2>&1; then \
	  cat $(call gate_proof_fault_dir,bungay_ed_128k)/widths.log; echo "gate-proof-fault: the width check passed on widths"; exit 1; fi
	@grep "event_position" $(call gate_proof_fault_dir,bungay_ed_128k)/widths.log | head -1
	@echo "gate-proof-fault: widths (bungay_ed_128k): the width check fails on event_position"

endef

.PHONY: gate-proof-widths-check
gate-proof-widths-check:
	$(call gate_proof_widths,$(GATE_PROOF_WIDTHS_DIR),log,bungay_ed_128k)

gate-proof-fault:
	$(foreach config,$(GATE_PROOF_CONFIGS),$(foreach case,$(GATE_PROOF_FAULTS),$(call gate_fault_case,$(case),$(config))))
	$(foreach config,$(GATE_PROOF_CONFIGS),$(call gate_fault_induction,log_end,$(config)))
	$(foreach config,$(GATE_PROOF_CONFIGS),$(call gate_fault_request,request_answer,$(config)))
	$(if $(filter bungay_ed_128k,$(GATE_PROOF_CONFIGS)),$(gate_fault_widths))
	@echo "gate-proof-fault: fails as it must"
