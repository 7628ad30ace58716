# The floorplan and scan targets of both levels' final layouts, and the
# TopMetal2 spacing rule on the top's GDS, which holds the lanes' layouts
# too (a lane routes no higher than TopMetal1, which its floorplan check
# holds it to). Both grades share the layout.
FINAL_FLOORPLAN_CHECKS := final-floorplan-check-ed_lane final-floorplan-check-bungay_ed
.PHONY: $(FINAL_FLOORPLAN_CHECKS) tm2-check

final-floorplan-check-ed_lane: $(LANE_BUILD)/12_final.stamp
	CHECK_LEVEL=ed_lane CHECK_DB=$(LANE_BUILD)/12_final.odb \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl

final-floorplan-check-bungay_ed: $(TOP_BUILD)/12_final.stamp
	CHECK_LEVEL=bungay_ed CHECK_DB=$(TOP_BUILD)/12_final.odb \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl

tm2-check: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< bungay_ed

# The pin table's fault case: scan_in[3] moved 10 um east must fail the top's
# check with that pin alone. That shows only on a layout whose pins match the
# table, so the layout must pass pin_table first. PIN_FAULT_DB names another
# top layout (.odb or .def) beside its lane's views and netlist.
PIN_FAULT_DB ?= $(TOP_BUILD)/12_final.odb
PIN_FAULT_DIR = $(BUILD)/checks/floorplan_pin_fault
.PHONY: floorplan-pin-fault
floorplan-pin-fault: $(PIN_FAULT_DB)
	@mkdir -p $(PIN_FAULT_DIR)
	@CHECK_LEVEL=bungay_ed CHECK_DB=$(PIN_FAULT_DB) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(PIN_FAULT_DIR)/layout.log 2>&1 || true
	@grep -q "^check_floorplan: PASS pin_table" $(PIN_FAULT_DIR)/layout.log \
	  || { grep "pin_table\|Error" $(PIN_FAULT_DIR)/layout.log | tail -3; \
	       echo "floorplan-pin-fault: the layout's pins differ from the table already"; exit 1; }
	@grep "pin_table" $(PIN_FAULT_DIR)/layout.log
	@if CHECK_LEVEL=bungay_ed CHECK_DB=$(PIN_FAULT_DB) CHECK_EDIT=tests/cases/floorplan_pin_fault.tcl \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(PIN_FAULT_DIR)/fault.log 2>&1; then \
	  echo "floorplan-pin-fault: the fault case passed"; exit 1; fi
	@grep -q "^check_floorplan: FAIL pin_table: 1 of [0-9]* pins differ from [^:]*: scan_in\[3\]$$" $(PIN_FAULT_DIR)/fault.log \
	  || { grep "pin_table\|Error" $(PIN_FAULT_DIR)/fault.log | tail -3; \
	       echo "floorplan-pin-fault: scan_in[3] not reported alone"; exit 1; }
	@grep "^fault:\|pin scan_in\|pin_table" $(PIN_FAULT_DIR)/fault.log
	@echo "floorplan-pin-fault: fails as it must"

# Spare cells of both levels' final layouts: their share of the cells, every
# kind in every group, tied inputs, open outputs, flops on the core clock's
# tree and the reach of the groups over the rows.
FINAL_SPARES_CHECKS := final-spares-check-ed_lane final-spares-check-bungay_ed
SIGNOFF_CHECKS += $(FINAL_SPARES_CHECKS) final-spares-check-fault floorplan-pin-fault
.PHONY: $(FINAL_SPARES_CHECKS) final-spares-check-fault

final-spares-check-ed_lane: $(LANE_BUILD)/12_final.stamp
	CHECK_LEVEL=ed_lane CHECK_DB=$(LANE_BUILD)/12_final.odb \
	  $(LAYOUT_RUN) scripts/check_spares.tcl

final-spares-check-bungay_ed: $(TOP_BUILD)/12_final.stamp
	CHECK_LEVEL=bungay_ed CHECK_DB=$(TOP_BUILD)/12_final.odb \
	  $(LAYOUT_RUN) scripts/check_spares.tcl

# The spare check's fault cases on release 2.0's final lane, each of which must
# fail its own items. Wiring: group 0 deleted (reach), a NAND input on rst_n
# and an inverter's input on another spare's output (tied inputs, open
# outputs), a flop's clock pin opened and another flop made dont_touch (clock
# tree), and a group's multiplexer deleted (kinds). Count: every second group
# deleted (tests/cases/spares_fault_*.tcl).
SPARES_FAULT_DIR = $(BUILD)/checks/spares_fault
# the lines that each fault case must print
spares_fault_cases := wiring count
spares_fault_lines_wiring := FAIL kinds: .*group 4 lacks mux2|FAIL inputs_tied: 2 |FAIL outputs_open: 1 |FAIL clock_tree: 17 of 19 |FAIL reach: [1-9]
spares_fault_lines_count := FAIL count:

final-spares-check-fault: $(BUILD)/ed_lane/12_final.stamp
	@mkdir -p $(SPARES_FAULT_DIR)
	@for case in $(spares_fault_cases); do \
	  if CHECK_LEVEL=ed_lane CHECK_DB=$(BUILD)/ed_lane/12_final.odb CHECK_EDIT=tests/cases/spares_fault_$$case.tcl \
	    $(LAYOUT_RUN) scripts/check_spares.tcl > $(SPARES_FAULT_DIR)/$$case.log 2>&1; then \
	    echo "final-spares-check-fault: the $$case case passed"; exit 1; fi; \
	  grep -q "^check_spares: ed_lane FAIL" $(SPARES_FAULT_DIR)/$$case.log \
	    || { tail -5 $(SPARES_FAULT_DIR)/$$case.log; echo "final-spares-check-fault: the $$case case did not run to its verdict"; exit 1; }; \
	done
	@$(foreach case,$(spares_fault_cases),echo '$(spares_fault_lines_$(case))' | tr '|' '\n' | while IFS= read -r line; do \
	  grep -q -E -- "^check_spares: $$line" $(SPARES_FAULT_DIR)/$(case).log \
	    || { grep "^check_spares" $(SPARES_FAULT_DIR)/$(case).log; echo "final-spares-check-fault: $(case): no line '$$line'"; exit 1; }; \
	done &&) true
	@grep -h "^check_spares: FAIL" $(foreach case,$(spares_fault_cases),$(SPARES_FAULT_DIR)/$(case).log)
	@echo "final-spares-check-fault: fails as it must"

# clock-gating setup of the top's coarse gates on a stage (GATE_TIMING_STAGE)
GATE_TIMING_STAGE ?= 12_final
.PHONY: gate-timing
gate-timing: $(TOP_BUILD)/$(GATE_TIMING_STAGE).stamp
	@SDC_GRADE=$(FLOW_GRADE) LEVEL=bungay_ed BUILD_DIR=$(TOP_BUILD) STAGE=gate_timing BEFORE=$(GATE_TIMING_STAGE) \
	  $(LAYOUT_RUN) scripts/gate_timing.tcl > $(TOP_BUILD)/logs/gate_timing_$(GATE_TIMING_STAGE).log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/logs/gate_timing_$(GATE_TIMING_STAGE).log; exit 1; }
	@grep "^gate timing:" $(TOP_BUILD)/logs/gate_timing_$(GATE_TIMING_STAGE).log

# The long-pattern levels on their placed layouts: release 3.0's items and
# their own (die areas, pin order along each edge, the log banks' corners, the
# taps, the lane's grid layers), and the fault cases of their own items, each
# of which must fail (tests/cases/floorplan_128k_*faults.tcl).
FLOORPLAN_128K_FAULT_DIR = $(BUILD)/checks/floorplan_128k_fault
floorplan_128k_edit_ed_lane_128k := tests/cases/floorplan_128k_lane_faults.tcl
floorplan_128k_edit_bungay_ed_128k := tests/cases/floorplan_128k_faults.tcl
floorplan_128k_lines_ed_lane_128k := FAIL die_area: |FAIL grid_layers: supply straps on Metal1, Metal5, TopMetal1, TopMetal2
floorplan_128k_lines_bungay_ed_128k := FAIL die_area: |FAIL pin_order: .*north edge differs at its pin [0-9]+ from the west: rst_core_n, want reg_ack|\
  FAIL log_banks: .*u_log_bank1 not at the core.s north edge|FAIL taps: .*VSS has 3 south and 2 north
.PHONY: floorplan-128k-fault

# $(1) level: its placed layout must pass, and with its faults fail on each line
define floorplan_128k_case
	@$(call level_env,$(1)) CHECK_LEVEL=$(1) CHECK_DB=$(BUILD)/$(1)/5_place.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_128K_FAULT_DIR)/$(1).log 2>&1 \
	  || { grep "^check_floorplan" $(FLOORPLAN_128K_FAULT_DIR)/$(1).log; echo "floorplan-128k-fault: $(1) fails already"; exit 1; }
	@grep "^check_floorplan: $(1) PASS" $(FLOORPLAN_128K_FAULT_DIR)/$(1).log
	@if $(call level_env,$(1)) CHECK_LEVEL=$(1) CHECK_DB=$(BUILD)/$(1)/5_place.odb CHECK_EDIT=$(floorplan_128k_edit_$(1)) \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_128K_FAULT_DIR)/$(1)_fault.log 2>&1; then \
	  echo "floorplan-128k-fault: the $(1) case passed"; exit 1; fi
	@printf '%s\n' '$(floorplan_128k_lines_$(1))' | tr '|' '\n' | sed 's/^ *//' | while IFS= read -r line; do \
	  grep -q -E -- "^check_floorplan: $$line" $(FLOORPLAN_128K_FAULT_DIR)/$(1)_fault.log \
	    || { grep "^check_floorplan\|Error" $(FLOORPLAN_128K_FAULT_DIR)/$(1)_fault.log; \
	         echo "floorplan-128k-fault: $(1): no line '$$line'"; exit 1; }; \
	done
	@grep "^fault:\|^check_floorplan: FAIL" $(FLOORPLAN_128K_FAULT_DIR)/$(1)_fault.log | sed 's/^/$(1): /'

endef

floorplan-128k-fault: $(BUILD)/ed_lane_128k/5_place.stamp $(BUILD)/bungay_ed_128k/5_place.stamp
	@mkdir -p $(FLOORPLAN_128K_FAULT_DIR)
	$(call floorplan_128k_case,ed_lane_128k)
	$(call floorplan_128k_case,bungay_ed_128k)
	@echo "floorplan-128k-fault: every case fails as it must"

# Timing of the long-pattern lane's pattern banks on a stage (BANK_TIMING_STAGE):
# the read with the banks' early clock, and the banks' inputs at both corners.
BANK_TIMING_STAGE ?= 8_cts
.PHONY: bank-timing
bank-timing: $(BUILD)/ed_lane_128k/$(BANK_TIMING_STAGE).stamp
	@SDC_GRADE=$(call flow_grade,ed_lane_128k) $(call level_env,ed_lane_128k) LEVEL=ed_lane_128k \
	  BUILD_DIR=$(BUILD)/ed_lane_128k STAGE=bank_timing BEFORE=$(BANK_TIMING_STAGE) $(LAYOUT_RUN) scripts/bank_timing.tcl \
	  > $(BUILD)/ed_lane_128k/logs/bank_timing_$(BANK_TIMING_STAGE).log 2>&1 \
	  || { grep "^bank timing\|Error" $(BUILD)/ed_lane_128k/logs/bank_timing_$(BANK_TIMING_STAGE).log; exit 1; }
	@grep "^bank timing:" $(BUILD)/ed_lane_128k/logs/bank_timing_$(BANK_TIMING_STAGE).log

# Its fault case: the banks' skew buffers taken out, so that the read misses
# (tests/cases/bank_timing_fault.tcl).
.PHONY: bank-timing-fault
bank-timing-fault: $(BUILD)/ed_lane_128k/$(BANK_TIMING_STAGE).stamp
	@if SDC_GRADE=$(call flow_grade,ed_lane_128k) $(call level_env,ed_lane_128k) LEVEL=ed_lane_128k \
	  BUILD_DIR=$(BUILD)/ed_lane_128k STAGE=bank_timing BEFORE=$(BANK_TIMING_STAGE) BANK_TIMING_EDIT=tests/cases/bank_timing_fault.tcl \
	  $(LAYOUT_RUN) scripts/bank_timing.tcl > $(BUILD)/ed_lane_128k/logs/bank_timing_fault.log 2>&1; then \
	  grep "^bank timing" $(BUILD)/ed_lane_128k/logs/bank_timing_fault.log; echo "bank-timing-fault: the fault case passed"; exit 1; fi
	@grep -q -E "^bank timing: u_bank_even.u_macro read, .* setup slack -" $(BUILD)/ed_lane_128k/logs/bank_timing_fault.log \
	  || { tail -5 $(BUILD)/ed_lane_128k/logs/bank_timing_fault.log; echo "bank-timing-fault: no failing read"; exit 1; }
	@grep "^fault:\|^bank timing: .* read\|negative" $(BUILD)/ed_lane_128k/logs/bank_timing_fault.log
	@echo "bank-timing-fault: fails as it must"
