# The rst_core_n minimum's reset-tree delay on the final layout (interface
# document, section Resets): checks/reset_ack.tcl on the top's sign-off
# netlist and slow parasitics (make signoff), with GRADE=133 those of
# bungay_ed_133. reset-ack-fault times every late delay four times over
# and passes only if the check then fails on R.
RESET_ACK_SIGNOFF ?= $(BUILD)/signoff
RESET_ACK_DIR = $(BUILD)/reset_ack$(LEVEL_SUFFIX)
RESET_ACK_CYCLES := 6
RESET_ACK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_BUILD)/views/ed_lane_slow.lib
reset_ack_run = RESET_ACK_TOP=$(RESET_ACK_SIGNOFF)/bungay_ed$(LEVEL_SUFFIX) RESET_ACK_LIBS="$(RESET_ACK_LIBS)" \
  RESET_ACK_SDC=sdc/bungay_ed.sdc RESET_ACK_CYCLES=$(RESET_ACK_CYCLES) RESET_ACK_REPORTS=$(1) RESET_ACK_EDIT=$(2) \
  checks/reset_ack.sh $(1).log

SIGNOFF_CHECKS += reset-ack reset-ack-fault

.PHONY: reset-ack reset-ack-fault
reset-ack:
	@mkdir -p $(RESET_ACK_DIR)
	$(call reset_ack_run,$(RESET_ACK_DIR)/layout,)

reset-ack-fault:
	@mkdir -p $(RESET_ACK_DIR)
	! $(call reset_ack_run,$(RESET_ACK_DIR)/fault,tests/cases/reset_ack_slow_tree.tcl)
	grep -q '^reset_ack: FAIL R [0-9.]* ns is not below' $(RESET_ACK_DIR)/fault.log
	@echo "reset-ack-fault: PASS, the check fails with every late delay four times over"
