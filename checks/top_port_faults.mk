# Tests of two faults of the top's register port, mended in the RTL, as a
# patch of the locked testbench (tests/cases/top_port_faults.patch) until the
# lock takes it: BIST entry in the cycle in which the crossing's core side
# takes a lane window access (bist_entry_take), and REG_STATUS read in the
# first clk_reg cycle after rst_reg_n or held across it (reg_reset_status).
# top-port-faults applies the patch to a copy of the checkout's tracked files
# and runs both tests on its RTL at the grade's period: in the sign-off
# simulator through the sign-off command's bench check of the copy, whose
# design file takes tests/cases/top_port_faults_bench.json as its bench
# section, and in the four-state simulator with checks/top_port_faults_probe.sv
# around the testbench. Every run must pass. top-port-faults-fault runs the
# same on a copy with the mend (tests/cases/top_port_mends.patch, the diff of
# rtl/ from 5a67972 to 1d45ae0) taken back out, and passes only if each run
# fails for its own fault's cause.

SIGNOFF_CHECKS += top-port-faults top-port-faults-fault top-port-faults-mutant
TOP_PORT_FAULTS_DIR ?= $(BUILD)/top_port_faults/$(GRADE)
TOP_PORT_FAULTS_PATCH ?= tests/cases/top_port_faults.patch
TOP_PORT_FAULTS_MENDS := tests/cases/top_port_mends.patch
TOP_PORT_FAULTS_FAULT :=
TOP_PORT_FAULTS_BENCH := tests/cases/top_port_faults_bench.json
TOP_PORT_FAULTS_PROBE := checks/top_port_faults_probe.sv
TOP_PORT_FAULTS_JOBS ?= 4
TOP_PORT_FAULTS_PERIOD := $(if $(filter 133,$(GRADE)),7.5,8.333)
TOP_PORT_FAULTS_CONFIG := bungay_ed$(LEVEL_SUFFIX)
TOP_PORT_FAULTS_JUDGE := python3 checks/top_port_faults_judge.py

# Causes of each test on the unmended RTL. bist_entry_take: lane 1's
# register request high with its enable low, seen by the RTL's enable_steady
# assertion (which stops the sign-off simulator) and in the four-state runs
# by the probe as well. reg_reset_status: REG_STATUS reads 0, in both cases.
# Seen lines: the sweep reached the take cycle; the assertion's own name; a
# failing read in each case.
TOP_PORT_FAULTS_SEEN := 'bist_entry_take:seen=^bist entry: take-cycle trials [1-9]'
TOP_PORT_FAULTS_CAUSES := 'bist_entry_take:cause=take probe: lane 1 register request with its enable at 0' \
  'bist_entry_take:cause=ed_bus_master\.sv:[0-9]+: (Assertion failed|\[ProcAssertFail\])' \
  'bist_entry_take:seen=u_master\.enable_steady' \
  'reg_reset_status:cause=REG_STATUS .*: read 0x00000000, expected core ready' \
  'reg_reset_status:seen=raised in the first cycle after it: read 0x00000000' \
  'reg_reset_status:seen=held across it: read 0x00000000'

# runs of the bench section as NAME@PLUSARGS, with ^ for a space
TOP_PORT_FAULTS_RUNS := $(shell python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["plusargs"]; \
  print(" ".join(",".join(word.lstrip("+") for word in run.split()) + "@" + "^".join(run.split()) for run in runs))' \
  $(TOP_PORT_FAULTS_BENCH))
top_port_faults_name = $(firstword $(subst @, ,$(1)))
top_port_faults_plusargs = $(subst ^, ,$(lastword $(subst @, ,$(1))))

.PHONY: top-port-faults top-port-faults-fault top-port-faults-mutant

# the tracked files in $(1), the test patch applied, and the mend taken back
# out where $(2) is given; a hunk that does not apply exactly stops the rule
define top_port_faults_copy
	rm -rf $(1) && mkdir -p $(1)
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(1)
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -s -d $(1) < $(TOP_PORT_FAULTS_PATCH) \
	  || { echo "top-port-faults: $(TOP_PORT_FAULTS_PATCH) does not apply"; exit 1; }
	$(if $(2),patch -p1 --reverse --fuzz=0 --no-backup-if-mismatch -r - -s -d $(1) < $(2) \
	  || { echo "top-port-faults: $(2) does not come back out of the RTL"; exit 1; })
	$(if $(3),patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -s -d $(1) < $(3) \
	  || { echo "top-port-faults: $(3) does not apply to the RTL"; exit 1; })
	$(TOP_PORT_FAULTS_JUDGE) section $(1)/designs/$(TOP_PORT_FAULTS_CONFIG).json $(TOP_PORT_FAULTS_BENCH)
endef

# Both simulators on copy $(1), results in $(2), judged by $(3) (bench or
# bench-fault) and $(4) (run or run-fault) with the expectations $(5). Each
# run writes its verdict and the next one goes on; the verdicts are judged
# together.
define top_port_faults_runs
	rm -rf $(2) && mkdir -p $(2)/runs
	@start=$$(date +%s); cd $(1) && signoff run signoff/$(TOP_PORT_FAULTS_CONFIG).toml --only bench -j $(TOP_PORT_FAULTS_JOBS) \
	  --out $(abspath $(2))/bench > $(abspath $(2))/bench.log 2>&1; \
	  echo "top-port-faults: sign-off bench check $$(tail -1 $(abspath $(2))/bench.log | sed 's/; not run.*//'), $$(( $$(date +%s) - start )) s"
	@$(TOP_PORT_FAULTS_JUDGE) $(3) $(2)/bench/report.json $(1)/designs/$(TOP_PORT_FAULTS_CONFIG).json \
	  "top-port-faults: sign-off simulator at $(TOP_PORT_FAULTS_PERIOD) ns" $(5) > $(2)/bench.verdict; \
	  cat $(2)/bench.verdict; exit 0
	@printf '%s\n' $(MODELS) $(addprefix $(1)/,$(shell python3 -c 'import json, sys; \
	  print(" ".join(dict.fromkeys(json.load(open(sys.argv[1]))["files"] + json.load(open(sys.argv[2]))["files"])))' \
	  $(TOP_DESIGN) $(TOP_PORT_FAULTS_BENCH))) $(TOP_PORT_FAULTS_PROBE) > $(2)/runs/sources.f
	@$(foreach run,$(TOP_PORT_FAULTS_RUNS),start=$$(date +%s.%N); \
	  $(call simulate,$(2)/runs/sources.f,top_port_faults_probe,$(2)/runs/$(call top_port_faults_name,$(run)).log,,, \
	    $(call top_port_faults_plusargs,$(run)) +period_ns=$(TOP_PORT_FAULTS_PERIOD)); \
	  status=$$?; end=$$(date +%s.%N); \
	  $(TOP_PORT_FAULTS_JUDGE) $(4) $(2)/runs/$(call top_port_faults_name,$(run)).log $$status '$(call top_port_faults_name,$(run))' \
	    $$start $$end $(5) > $(2)/runs/$(call top_port_faults_name,$(run)).verdict; \
	  sed 's/^/top-port-faults: four-state simulator at $(TOP_PORT_FAULTS_PERIOD) ns: /' $(2)/runs/$(call top_port_faults_name,$(run)).verdict;)
endef

# every verdict of $(1), the sign-off bench check's among them
top_port_faults_verdicts = $(TOP_PORT_FAULTS_JUDGE) verdicts "$(2)" $(1)/bench.verdict \
  $(foreach run,$(TOP_PORT_FAULTS_RUNS),$(1)/runs/$(call top_port_faults_name,$(run)).verdict)

top-port-faults:
	@test -n "$(TOP_PORT_FAULTS_RUNS)" || { echo "top-port-faults: no runs in $(TOP_PORT_FAULTS_BENCH)"; exit 1; }
	$(call top_port_faults_copy,$(TOP_PORT_FAULTS_DIR)/mended,)
	$(call top_port_faults_runs,$(TOP_PORT_FAULTS_DIR)/mended,$(TOP_PORT_FAULTS_DIR)/mended_runs,bench,run,$(TOP_PORT_FAULTS_SEEN))
	@$(call top_port_faults_verdicts,$(TOP_PORT_FAULTS_DIR)/mended_runs,top-port-faults: mended RTL at $(TOP_PORT_FAULTS_PERIOD) ns)

top-port-faults-fault:
	@test -n "$(TOP_PORT_FAULTS_RUNS)" || { echo "top-port-faults: no runs in $(TOP_PORT_FAULTS_BENCH)"; exit 1; }
	$(call top_port_faults_copy,$(TOP_PORT_FAULTS_DIR)/unmended,$(TOP_PORT_FAULTS_MENDS),$(TOP_PORT_FAULTS_FAULT))
	$(call top_port_faults_runs,$(TOP_PORT_FAULTS_DIR)/unmended,$(TOP_PORT_FAULTS_DIR)/unmended_runs,bench-fault,run-fault,$(TOP_PORT_FAULTS_CAUSES))
	@$(call top_port_faults_verdicts,$(TOP_PORT_FAULTS_DIR)/unmended_runs,top-port-faults-fault: unmended RTL at $(TOP_PORT_FAULTS_PERIOD) ns)

# The sign-off command's mutant u_reg_port.u_ready_valid.stage1 stuck at 1
# survives the locked bench. top-port-faults-mutant runs reg_reset_status on
# a copy with that mutant (tests/cases/top_port_ready_valid_mutant.patch) and
# passes only if the run fails there, REG_STATUS reading 0, in both
# simulators.
top-port-faults-mutant:
	$(MAKE) --no-print-directory top-port-faults-fault TOP_PORT_FAULTS_BENCH=tests/cases/top_port_mutant_bench.json \
	  TOP_PORT_FAULTS_MENDS= TOP_PORT_FAULTS_FAULT=tests/cases/top_port_ready_valid_mutant.patch \
	  TOP_PORT_FAULTS_DIR=$(TOP_PORT_FAULTS_DIR)/mutant
