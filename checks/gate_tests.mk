# Directed tests of the coarse clock gates beside the locked bench: one
# testbench of the project's own (tests/gate_tests) on the RTL top with its
# lanes and the kit's SRAM model, in the four-state simulator, passing with
# exit status 0 and its pass line. gate-tests-mutants runs it on copies of the
# RTL, each with one mutant of tests/cases/gate_mutants.py applied, and tables
# which are caught. It fails where a run gives no verdict, where the bench
# fails without a mutant, or where a mutant of the default set survives
# without being listed below. make signoff runs all three at each grade.
#   GATE_TESTS_MUTANTS  mutants to run, with spaces between them (default the
#                       13 that the locked bench left and that were taken to
#                       change function; all: every mutant, as a control,
#                       with no list of survivors)
#   GATE_TESTS_JOBS     simulations at once, one thread each (at most 6)
#   GATE_TESTS_PLUSARGS more plusargs of every run (+reg_phase_ns=T moves
#                       clk_reg against clk_core, +scenario=NAME runs one)

SIGNOFF_CHECKS += gate-tests gate-tests-mutants gate-tests-fault
GATE_TESTS_DIR := $(BUILD)/checks$(LEVEL_SUFFIX)/gate_tests
GATE_TESTS_BENCH := model/ed_model_pkg.sv tb/ed_bench_pkg.sv tb/ed_frontend_bfm.sv tb/ed_register_bfm.sv \
  tb/ed_test_pin_bfm.sv tests/gate_tests/gate_tests_tb.sv
GATE_TESTS_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(TOP_DESIGN))
GATE_TESTS_SURVIVORS := log_mask1 log_mask2 log_mask3 loader_bist_entry log_bist_entry log_busy_clear_apply \
  log_busy_fifo_valid log_busy_dropped log_busy_write_valid log_busy_swap_pending log_busy_active_end \
  log_busy_read_issue log_busy_read_wait
GATE_TESTS_MUTANTS ?= $(GATE_TESTS_SURVIVORS)
GATE_TESTS_JOBS ?= 6
GATE_TESTS_PLUSARGS ?=
gate_tests_names = $(if $(filter all,$(GATE_TESTS_MUTANTS)),$(shell python3 tests/gate_tests/gate_mutant_copy.py --names),$(GATE_TESTS_MUTANTS))

# Mutants that no test can catch, because another term of the log's enable
# is high in every cycle in which theirs is, so the gate opens in the same
# cycles. The bench fails if one of these terms ever holds the gate alone.
# - |dropped: a drop at an edge needs the lane's event, so its enable was
#   high at the edge before and its mask is high in the cycle that counts it.
# - swap_pending, active_end (with no host bank): the state starts the cycle
#   after a LOG_CONTROL write (done high) or after an entry is written
#   (write_valid high), and the swap follows at once; only a time entry
#   delays it by one cycle, with its event still queued (fifo_valid).
GATE_TESTS_EQUIVALENT := log_busy_dropped log_busy_swap_pending log_busy_active_end

.PHONY: gate-tests gate-tests-mutants gate-tests-mutant-runs gate-tests-fault gate-tests-verilator

# $(1) run name, $(2) file of the RTL list, $(3) folder
define gate_tests_run
	@mkdir -p $(3) && { cat $(2); printf '%s\n' $(GATE_TESTS_BENCH); } > $(3)/$(1).f.tmp \
	  && { printf '%s\n' $(MODELS); cat $(3)/$(1).f.tmp; } > $(3)/$(1).f && rm -f $(3)/$(1).f.tmp
	@start=$$(date +%s); status=0; \
	  $(call simulate,$(3)/$(1).f,gate_tests_tb,$(3)/$(1).log,,,+period_ns=$(GATE_TESTS_PERIOD) $(GATE_TESTS_PLUSARGS)) || status=$$?; \
	  echo "$$(( $$(date +%s) - start )) s" > $(3)/$(1).time; \
	  python3 tests/gate_tests/gate_verdict.py judge $(3)/$(1).log $$status $(1) > $(3)/$(1).verdict
endef

gate-tests:
	@mkdir -p $(GATE_TESTS_DIR) && printf '%s\n' $(TOP_RTL) > $(GATE_TESTS_DIR)/design_rtl.f
	$(call gate_tests_run,design,$(GATE_TESTS_DIR)/design_rtl.f,$(GATE_TESTS_DIR))
	@grep "^scenario \|cycles from the rise\|^GATE TESTS" $(GATE_TESTS_DIR)/design.log | sed 's/^/gate-tests: /'
	@echo "gate-tests: $$(cat $(GATE_TESTS_DIR)/design.time) in the simulator, log $(GATE_TESTS_DIR)/design.log"
	@grep -q "^passed  design " $(GATE_TESTS_DIR)/design.verdict \
	  || { grep "ERROR\|Error\|error" $(GATE_TESTS_DIR)/design.log | head -20; echo "gate-tests: FAIL"; exit 1; }
	@echo "gate-tests: PASS"

# one copy and run a mutant, each judged on its own; the table is made below
GATE_TESTS_MUTANT_DIR := $(GATE_TESTS_DIR)/mutants
gate_tests_mutant_verdicts = $(foreach name,$(gate_tests_names),$(GATE_TESTS_MUTANT_DIR)/$(name).verdict)

$(GATE_TESTS_MUTANT_DIR)/%.verdict: FORCE
	@rm -f $@
	@python3 tests/gate_tests/gate_mutant_copy.py $* $(GATE_TESTS_MUTANT_DIR)/$*_rtl $(TOP_RTL)
	$(call gate_tests_run,$*,$(GATE_TESTS_MUTANT_DIR)/$*_rtl/rtl.f,$(GATE_TESTS_MUTANT_DIR))
	@sed 's/^/gate-tests-mutants: /' $@

gate-tests-mutant-runs: SIM_THREADS := 1
gate-tests-mutant-runs:
	@test $(GATE_TESTS_JOBS) -ge 1 -a $(GATE_TESTS_JOBS) -le 6 || { echo "gate-tests-mutants: 1 to 6 jobs"; exit 1; }
	@rm -rf $(GATE_TESTS_MUTANT_DIR) && mkdir -p $(GATE_TESTS_MUTANT_DIR)
	@$(MAKE) --no-print-directory -j $(GATE_TESTS_JOBS) SIM_THREADS=1 GATE_TESTS_MUTANTS="$(GATE_TESTS_MUTANTS)" \
	  $(gate_tests_mutant_verdicts) || true

gate-tests-mutants: gate-tests
	@start=$$(date +%s); $(MAKE) --no-print-directory gate-tests-mutant-runs GATE_TESTS_MUTANTS="$(GATE_TESTS_MUTANTS)"; \
	  echo "gate-tests-mutants: $$(( $$(date +%s) - start )) s for $(words $(gate_tests_names)) mutants, $(GATE_TESTS_JOBS) at once"
	@python3 tests/gate_tests/gate_verdict.py table --out $(GATE_TESTS_DIR)/mutants.txt \
	  $(if $(filter all,$(GATE_TESTS_MUTANTS)),,--survivors "$(subst $(space),$(comma),$(strip $(GATE_TESTS_EQUIVALENT)))") \
	  $(gate_tests_mutant_verdicts)

# fault case: the bench must fail on the mutant that stops the log's clock
# while an entry read waits for the bank, with every lane disabled
gate-tests-fault:
	@rm -rf $(GATE_TESTS_DIR)/fault && mkdir -p $(GATE_TESTS_DIR)/fault
	@python3 tests/gate_tests/gate_mutant_copy.py log_busy_read_issue $(GATE_TESTS_DIR)/fault/rtl $(TOP_RTL)
	$(call gate_tests_run,log_busy_read_issue,$(GATE_TESTS_DIR)/fault/rtl/rtl.f,$(GATE_TESTS_DIR)/fault)
	@cat $(GATE_TESTS_DIR)/fault/log_busy_read_issue.verdict
	@grep -q "^failed  log_busy_read_issue  .*last_event_lane" $(GATE_TESTS_DIR)/fault/log_busy_read_issue.verdict \
	  || { echo "gate-tests-fault: the bench did not fail on the mutant"; exit 1; }
	@echo "gate-tests-fault: fails as it must"

# The same bench in Verilator, two-state from random register values, with a
# stand-in for the kit's clock gate cell, whose model Verilator cannot run.
GATE_TESTS_VERILATOR_DIR = $(GATE_TESTS_DIR)/verilator
gate-tests-verilator:
	@mkdir -p $(GATE_TESTS_VERILATOR_DIR)
	@printf '%s\n' $(SRAM_CORE_MODEL) $(SRAM_MODEL) tests/gate_tests/sg13g2_slgcp_1.sv $(TOP_RTL) $(GATE_TESTS_BENCH) \
	  > $(GATE_TESTS_VERILATOR_DIR)/files.f
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module gate_tests_tb -j 4 -Irtl \
	  --Mdir $(GATE_TESTS_VERILATOR_DIR)/obj -f $(GATE_TESTS_VERILATOR_DIR)/files.f > $(GATE_TESTS_VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -A3 "%Error" $(GATE_TESTS_VERILATOR_DIR)/build.log | head -20; echo "gate-tests-verilator: FAIL to build"; exit 1; }
	@status=0; $(GATE_TESTS_VERILATOR_DIR)/obj/Vgate_tests_tb +period_ns=$(GATE_TESTS_PERIOD) +verilator+rand+reset+2 \
	  +verilator+seed+1 > $(GATE_TESTS_VERILATOR_DIR)/run.log 2>&1 || status=$$?; \
	  python3 tests/gate_tests/gate_verdict.py judge $(GATE_TESTS_VERILATOR_DIR)/run.log $$status verilator \
	  > $(GATE_TESTS_VERILATOR_DIR)/run.verdict
	@grep "^scenario \|^GATE TESTS" $(GATE_TESTS_VERILATOR_DIR)/run.log | sed 's/^/gate-tests-verilator: /'
	@grep -q "^passed  verilator " $(GATE_TESTS_VERILATOR_DIR)/run.verdict \
	  || { grep "ERROR\|Error" $(GATE_TESTS_VERILATOR_DIR)/run.log | head -20; echo "gate-tests-verilator: FAIL"; exit 1; }
	@echo "gate-tests-verilator: PASS"
