# proof of the loss counter
PROOF_DIR := $(BUILD)/proof
PROOF_FAULT_DIR := $(BUILD)/proof_fault
PROOF_FAULT_PATCH := checks/proof/wrap_fault.patch
PROOF_FILES := checks/proof/losses.sby checks/proof/ed_losses_proof.sv checks/proof/sg13g2_slgcp_1.sv
PROOF_RTL := ed_pkg.sv ed_clock_gate.sv ed_lane_registers.sv
PROOF_TASKS := prove_reset prove_any cover_reset cover_any

.PHONY: losses-proof losses-proof-fault

# $(1) folder, $(2) patch for the copy of the sources, $(3) tasks
define proof_run
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(PROOF_FILES) $(1)/
	@cp $(addprefix rtl/,$(PROOF_RTL)) $(1)/rtl/
	$(if $(2),@patch -d $(1) -p1 -s --no-backup-if-mismatch < $(2))
	@cd $(1) && { sby -f -j 4 losses.sby $(3) > sby.log 2>&1; echo $$? > sby.rc; }
	@cd $(1) && sby losses.sby --statusfmt csv --latest > properties.csv
	@awk -F, 'NR > 1 { sub(/^ed_losses_proof\./, "", $$5); printf "%-12s %-7s %-17s %-8s %6.2f s\n", $$2, $$7, $$5, $$8, $$1 }' \
	  $(1)/properties.csv
endef

# Every task must pass, and every assertion in both proof tasks and every
# cover in one of the cover tasks must be listed as PASS.
losses-proof:
	$(call proof_run,$(PROOF_DIR),,)
	@cd $(PROOF_DIR) && failed=0; \
	  [ "$$(cat sby.rc)" = 0 ] || { echo "losses-proof: sby returned $$(cat sby.rc)"; failed=1; }; \
	  for task in $(PROOF_TASKS); do \
	    [ "$$(cut -d' ' -f1 losses_$$task/status 2>/dev/null)" = PASS ] || { echo "losses-proof: $$task did not pass"; failed=1; }; \
	  done; \
	  for label in $$(sed -n 's/^ *\([a-z_]*\): assert .*/\1/p' ed_losses_proof.sv); do \
	    for task in prove_reset prove_any; do \
	      grep -q "^[^,]*,$$task,prove,[^,]*,ed_losses_proof\.$$label,[^,]*,ASSERT,PASS," properties.csv \
	        || { echo "losses-proof: $$label is not proven in $$task"; failed=1; }; \
	    done; \
	  done; \
	  for label in $$(sed -n 's/^ *\([a-z_]*\): cover .*/\1/p' ed_losses_proof.sv); do \
	    grep -q "^[^,]*,cover_[a-z]*,cover,[^,]*,ed_losses_proof\.$$label,[^,]*,COVER,PASS," properties.csv \
	      || { echo "losses-proof: $$label is not reached"; failed=1; }; \
	  done; \
	  ! awk -F, 'NR > 1 && $$8 != "PASS"' properties.csv | grep -q . || { echo "losses-proof: a property did not pass"; failed=1; }; \
	  [ $$failed = 0 ] || { tail -20 sby.log; exit 1; }
	@echo "losses-proof: PASS"

# The wrapping counter is reached from reset only after 65,535 losses, so the
# fault case runs the proof from any state, which finds the wrap at once.
losses-proof-fault:
	$(call proof_run,$(PROOF_FAULT_DIR),$(PROOF_FAULT_PATCH),prove_any)
	@cd $(PROOF_FAULT_DIR) && \
	  if [ "$$(cat sby.rc)" = 0 ]; then echo "losses-proof-fault: the proof passed on the wrapping counter"; exit 1; fi; \
	  [ "$$(cut -d' ' -f1 losses_prove_any/status 2>/dev/null)" = FAIL ] \
	    || { tail -20 sby.log; echo "losses-proof-fault: prove_any did not fail"; exit 1; }; \
	  grep -q "^[^,]*,prove_any,prove,[^,]*,ed_losses_proof\.saturated,[^,]*,ASSERT,FAIL," properties.csv \
	    || { tail -20 sby.log; echo "losses-proof-fault: saturated did not fail"; exit 1; }
	@echo "losses-proof-fault: fails as it must"
