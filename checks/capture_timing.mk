# Scan capture timed flat on both levels' final netlists and parasitics, with
# sdc/capture.sdc: setup at the slow corner, hold at both. Both grades
# capture at the shift period, so GRADE changes only the results' folder.
CAPTURE_DIR ?= $(BUILD)/capture_timing$(LEVEL_SUFFIX)
CAPTURE_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CAPTURE_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export CAPTURE_LIBS_slow CAPTURE_LIBS_fast

SIGNOFF_CHECKS += capture-timing capture-timing-fault

.PHONY: capture-timing capture-timing-fault
capture-timing:
	checks/capture_timing.sh $(TOP_BUILD) $(LANE_BUILD) sdc/capture.sdc $(CAPTURE_DIR)

# Fault cases, each a copy of the constraints that must fail with its own
# line: the clocks at 4 ns (setup), both clocks pulsed in one capture (hold
# from clk_reg into clk_core) and scan_en left free.
capture_fault_cases := period together scan_en
capture_fault_edit_period := s/^set capture_period 40.0$$/set capture_period 4.0/
capture_fault_edit_together := /^set_false_path -hold -from \[get_clocks clk_[a-z]*\] -to \[get_clocks clk_[a-z]*\]$$/d
capture_fault_edit_scan_en := /^set_case_analysis 0 \[get_ports scan_en\]$$/d
capture_fault_line_period := ^capture: slow FAIL setup: worst slack -
capture_fault_line_together := ^capture: fast FAIL hold: [0-9]+ paths from clk_reg to clk_core are timed
capture_fault_line_scan_en := ^capture: (slow|fast) FAIL [0-9]+ pins not held as capture needs

capture-timing-fault:
	@mkdir -p $(CAPTURE_DIR)/fault
	@$(foreach case,$(capture_fault_cases),\
	  sed -e '$(capture_fault_edit_$(case))' sdc/capture.sdc > $(CAPTURE_DIR)/fault/$(case).sdc && \
	  if cmp -s sdc/capture.sdc $(CAPTURE_DIR)/fault/$(case).sdc; then \
	    echo "capture-timing-fault: the $(case) edit changed nothing"; exit 1; fi && \
	  if checks/capture_timing.sh $(TOP_BUILD) $(LANE_BUILD) $(CAPTURE_DIR)/fault/$(case).sdc $(CAPTURE_DIR)/fault/$(case) \
	    > $(CAPTURE_DIR)/fault/$(case).log 2>&1; then \
	    echo "capture-timing-fault: the $(case) case passed"; exit 1; fi && \
	  if ! grep -h -E '$(capture_fault_line_$(case))' $(CAPTURE_DIR)/fault/$(case)/*.log; then \
	    tail -5 $(CAPTURE_DIR)/fault/$(case).log; \
	    echo "capture-timing-fault: the $(case) case did not fail on its own line"; exit 1; fi && ) true
	@echo "capture-timing-fault: every case fails as it must"
