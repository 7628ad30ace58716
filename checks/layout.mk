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
