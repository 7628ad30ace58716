# proof of the snapshot unit
SNAPSHOT_PROOF_DIR := $(BUILD)/snapshot_proof
SNAPSHOT_FAULT_DIR := $(BUILD)/snapshot_proof_fault
SNAPSHOT_PROOF_FILES := checks/proof/snapshot.sby checks/proof/ed_snapshot_proof.sv checks/proof/sg13g2_slgcp_1.sv
SNAPSHOT_PROOF_RTL := ed_pkg.sv ed_clock_gate.sv ed_snapshot.sv
SNAPSHOT_PROVE_TASKS := prove_lane0 prove_lane1 prove_lane2 prove_lane3

.PHONY: snapshot-proof snapshot-proof-fault

# $(1) folder, $(2) patch for the copy of the sources, $(3) tasks
define snapshot_proof_run
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(SNAPSHOT_PROOF_FILES) $(1)/
	@cp $(addprefix rtl/,$(SNAPSHOT_PROOF_RTL)) $(1)/rtl/
	$(if $(2),@patch -d $(1) -p1 -s --no-backup-if-mismatch < $(2))
	@cd $(1) && { sby -f -j 4 snapshot.sby $(3) > sby.log 2>&1; echo $$? > sby.rc; }
	@cd $(1) && sby snapshot.sby --statusfmt csv --latest > properties.csv
	@awk -F, 'NR > 1 { sub(/^ed_snapshot_proof\./, "", $$5); printf "%-12s %-7s %-17s %-8s %6.2f s\n", $$2, $$7, $$5, $$8, $$1 }' \
	  $(1)/properties.csv
endef

# Every task must pass, and every assertion in each lane's prove task and
# every cover must be listed as PASS.
snapshot-proof:
	$(call snapshot_proof_run,$(SNAPSHOT_PROOF_DIR),,$(SNAPSHOT_PROVE_TASKS) cover)
	@cd $(SNAPSHOT_PROOF_DIR) && failed=0; \
	  [ "$$(cat sby.rc)" = 0 ] || { echo "snapshot-proof: sby returned $$(cat sby.rc)"; failed=1; }; \
	  for task in $(SNAPSHOT_PROVE_TASKS) cover; do \
	    [ "$$(cut -d' ' -f1 snapshot_$$task/status 2>/dev/null)" = PASS ] || { echo "snapshot-proof: $$task did not pass"; failed=1; }; \
	  done; \
	  asserts=$$(sed -n 's/^ *\([a-z_]*\): assert .*/\1/p' ed_snapshot_proof.sv); \
	  covers=$$(sed -n 's/^ *\([a-z_]*\): cover .*/\1/p' ed_snapshot_proof.sv); \
	  [ -n "$$asserts" ] && [ -n "$$covers" ] || { echo "snapshot-proof: no assertion or cover found"; failed=1; }; \
	  for label in $$asserts; do \
	    for task in $(SNAPSHOT_PROVE_TASKS); do \
	      grep -q "^[^,]*,$$task,prove,[^,]*,ed_snapshot_proof\.$$label,[^,]*,ASSERT,PASS," properties.csv \
	        || { echo "snapshot-proof: $$label is not proven in $$task"; failed=1; }; \
	    done; \
	  done; \
	  for label in $$covers; do \
	    grep -q "^[^,]*,cover,cover,[^,]*,ed_snapshot_proof\.$$label,[^,]*,COVER,PASS," properties.csv \
	      || { echo "snapshot-proof: $$label is not reached"; failed=1; }; \
	  done; \
	  ! awk -F, 'NR > 1 && $$8 != "PASS"' properties.csv | grep -q . || { echo "snapshot-proof: a property did not pass"; failed=1; }; \
	  [ $$failed = 0 ] || { tail -20 sby.log; exit 1; }
	@echo "snapshot-proof: PASS"

# $(1) folder, $(2) prove task that must fail, $(3) assertion that it and the
# bmc task must find failing. The folded model of the prove task has each
# assertion once for each half of the clock cycle, in the model's order.
define snapshot_fault_check
	@cd $(1) && \
	  if [ "$$(cat sby.rc)" = 0 ]; then echo "snapshot-proof-fault: the proof passed on $(notdir $(1))"; exit 1; fi; \
	  [ "$$(cut -d' ' -f1 snapshot_$(2)/status 2>/dev/null)" = FAIL ] \
	    || { tail -20 sby.log; echo "snapshot-proof-fault: $(2) did not fail on $(notdir $(1))"; exit 1; }; \
	  output=$$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame .*/\1/p' snapshot_$(2)/engine_0/logfile.txt); \
	  failed=$$(python3 -c 'import json, sys; asserts = json.load(open(sys.argv[1]))["asserts"]; print(asserts[int(sys.argv[2]) % len(asserts)][-1].lstrip("\\"))' \
	    snapshot_$(2)/model/design_aiger.ywa "$$output" 2>/dev/null); \
	  [ "$$failed" = $(3) ] \
	    || { tail -20 sby.log; echo "snapshot-proof-fault: $(2) failed on '$$failed', not on $(3)"; exit 1; }; \
	  echo "snapshot-proof-fault: $(2) fails on $$failed on $(notdir $(1))"; \
	  [ "$$(cut -d' ' -f1 snapshot_bmc/status 2>/dev/null)" = FAIL ] \
	    || { tail -20 sby.log; echo "snapshot-proof-fault: bmc did not fail on $(notdir $(1))"; exit 1; }; \
	  grep -q "^[^,]*,bmc,bmc,[^,]*,ed_snapshot_proof\.$(3),[^,]*,ASSERT,FAIL," properties.csv \
	    || { tail -20 sby.log; echo "snapshot-proof-fault: $(3) did not fail on $(notdir $(1))"; exit 1; }
endef

# The prove tasks give no trace, so the bmc task names the failing assertion.
# Word 3 of lane 2 written at every answer fails lane 2's proof. A lane left
# out of the copy and filled with bus data fails the proof of every lane.
snapshot-proof-fault:
	$(call snapshot_proof_run,$(SNAPSHOT_FAULT_DIR)/word,checks/proof/snapshot_word_fault.patch,prove_lane2 bmc)
	$(call snapshot_fault_check,$(SNAPSHOT_FAULT_DIR)/word,prove_lane2,copied_word)
	$(call snapshot_proof_run,$(SNAPSHOT_FAULT_DIR)/fill,checks/proof/snapshot_fill_fault.patch,prove_lane0 bmc)
	$(call snapshot_fault_check,$(SNAPSHOT_FAULT_DIR)/fill,prove_lane0,left_out)
	@echo "snapshot-proof-fault: fails as it must"
