# The project's own simulations beside sign-off: scan shift through every
# chain, no unknown control output after reset, and the memory BIST on the
# final netlist. Every check has fault cases that must fail. A netlist other
# than the level's final one (a sign-off run's, say) is given as
# LANE_NETLIST or TOP_NETLIST. GRADE=133 runs them with clk_core at 7.5 ns.

CHECKS_DIR := $(BUILD)/checks$(LEVEL_SUFFIX)
LANE_NETLIST ?= $(LANE_BUILD)/final.v
TOP_NETLIST ?= $(TOP_BUILD)/final.v

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_CORE_MODEL := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODEL := $(KIT)/sg13g2_sram/verilog/$(SRAM).v
MODELS := $(CELL_MODELS) $(SRAM_CORE_MODEL) $(SRAM_MODEL)
STUCK_MODELS := $(CELL_MODELS) $(SRAM_CORE_MODEL) checks/sram_stuck_model.sv
NETLISTS := $(LANE_NETLIST) $(TOP_NETLIST)
FAULTS_DIR := $(CHECKS_DIR)/faults

.PHONY: sim-checks sim-scan sim-scan-lane sim-scan-top sim-scan-faults
.PHONY: sim-reset sim-reset-rtl sim-reset-netlist sim-reset-faults sim-mbist sim-mbist-banks sim-mbist-faults

sim-checks: sim-scan sim-reset sim-mbist sim-mbist-banks
	@echo "sim-checks: PASS"

# $(1) run, $(2) sources, $(3) top, $(4) defines, $(5) files of plusargs,
# $(6) plusargs, $(7) the bench's line that ends the run
# a run that must pass: exit status 0 and the bench's pass line. Only then is
# the md5 of each source recorded in RUN.md5, which the hand-off compares
# with the netlists that it hands over.
define sim_pass
	@mkdir -p $(CHECKS_DIR) && printf '%s\n' $(2) > $(CHECKS_DIR)/$(1).f && rm -f $(CHECKS_DIR)/$(1).md5
	@$(call simulate,$(CHECKS_DIR)/$(1).f,$(3),$(CHECKS_DIR)/$(1).log,$(4),$(5),$(6)) \
	  || { tail -20 $(CHECKS_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@grep -q "$(7)" $(CHECKS_DIR)/$(1).log || { tail -20 $(CHECKS_DIR)/$(1).log; echo "$(1): no pass line"; exit 1; }
	@grep "$(7)" $(CHECKS_DIR)/$(1).log | sed 's/^/$(1): /'
	@md5sum $(2) > $(CHECKS_DIR)/$(1).md5
endef

# a fault case that must fail: exit status not 0 and the bench's fail line,
# with its sources' md5 recorded as for a pass
define sim_fault
	@mkdir -p $(CHECKS_DIR) && printf '%s\n' $(2) > $(CHECKS_DIR)/$(1).f && rm -f $(CHECKS_DIR)/$(1).md5
	@if $(call simulate,$(CHECKS_DIR)/$(1).f,$(3),$(CHECKS_DIR)/$(1).log,$(4),$(5),$(6)); then \
	  tail -5 $(CHECKS_DIR)/$(1).log; echo "$(1): the fault case passed"; exit 1; fi
	@grep -q "$(7)" $(CHECKS_DIR)/$(1).log || { tail -20 $(CHECKS_DIR)/$(1).log; echo "$(1): no fail line"; exit 1; }
	@grep "$(7)" $(CHECKS_DIR)/$(1).log | sed 's/^/$(1): /'
	@echo "$(1): fails as it must"
	@md5sum $(2) > $(CHECKS_DIR)/$(1).md5
endef

netlist_identity = @md5sum $(1) | sed 's/^/netlist md5 /'

# scan shift: chains traced in the netlist give each chain's length, and the
# simulation shifts a marker and a 0110 stream through every chain at once.
sim-scan: sim-scan-lane sim-scan-top sim-scan-faults

sim-scan-lane: $(LANE_NETLIST)
	$(call netlist_identity,$(LANE_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	python3 checks/scan_chains.py $(LANE_NETLIST) ed_lane 4 --out $(CHECKS_DIR)/lane_chains.args
	$(call sim_pass,scan_lane,$(MODELS) $(LANE_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,,$(CHECKS_DIR)/lane_chains.args,,SCAN PASS)

sim-scan-top: $(NETLISTS)
	$(call netlist_identity,$(NETLISTS))
	@mkdir -p $(CHECKS_DIR)
	python3 checks/scan_chains.py $(TOP_NETLIST) bungay_ed 20 --lane $(LANE_NETLIST) --out $(CHECKS_DIR)/top_chains.args
	$(call sim_pass,scan_top,$(MODELS) $(NETLISTS) checks/scan_shift_tb.sv,scan_shift_tb,SCAN_TOP,$(CHECKS_DIR)/top_chains.args,,SCAN PASS)

# lane chain 2 with its 301st flop's scan input tied low, top chain 19 with
# its 41st flop left out, and top chain 5 with the 41st flop of the segment
# ahead of lane 1 left out, each run against the lengths of the real netlist
sim-scan-faults: sim-scan-lane sim-scan-top
	@mkdir -p $(FAULTS_DIR)
	python3 tests/cases/scan_chain_faults.py $(LANE_NETLIST) ed_lane 2 300 tie $(FAULTS_DIR)/lane_scan_tied.v
	$(call sim_fault,scan_lane_tied,$(MODELS) $(FAULTS_DIR)/lane_scan_tied.v checks/scan_shift_tb.sv,scan_shift_tb,,$(CHECKS_DIR)/lane_chains.args,,SCAN FAIL: 1 of 4 chains)
	@grep -q "^scan: chain 2 cycle" $(CHECKS_DIR)/scan_lane_tied.log || { echo "scan_lane_tied: chain 2 not reported"; exit 1; }
	python3 tests/cases/scan_chain_faults.py $(TOP_NETLIST) bungay_ed 19 40 bypass $(FAULTS_DIR)/top_scan_bypass.v
	$(call sim_fault,scan_top_bypass,$(MODELS) $(LANE_NETLIST) $(FAULTS_DIR)/top_scan_bypass.v checks/scan_shift_tb.sv,scan_shift_tb,SCAN_TOP,$(CHECKS_DIR)/top_chains.args,,SCAN FAIL: 1 of 20 chains)
	@grep -q "^scan: chain 19 cycle" $(CHECKS_DIR)/scan_top_bypass.log || { echo "scan_top_bypass: chain 19 not reported"; exit 1; }
	python3 tests/cases/scan_chain_faults.py $(TOP_NETLIST) bungay_ed 5 40 bypass $(FAULTS_DIR)/top_segment_bypass.v
	$(call sim_fault,scan_top_segment_bypass,$(MODELS) $(LANE_NETLIST) $(FAULTS_DIR)/top_segment_bypass.v checks/scan_shift_tb.sv,scan_shift_tb,SCAN_TOP,$(CHECKS_DIR)/top_chains.args,,SCAN FAIL: 1 of 20 chains)
	@grep -q "^scan: chain 5 cycle" $(CHECKS_DIR)/scan_top_segment_bypass.log || { echo "scan_top_segment_bypass: chain 5 not reported"; exit 1; }

# no control output unknown after reset, from the unknown start of a
# four-state simulation, on the RTL and on the final top with its lanes
sim-reset: sim-reset-rtl sim-reset-netlist sim-reset-faults

# each with the resets falling at 1 ns and with them low from time 0, which
# gives no falling edge
sim-reset-rtl:
	$(call sim_pass,reset_rtl,$(MODELS) $(TOP_RTL) checks/reset_x_tb.sv,reset_x_tb,,,,RESET X PASS)
	$(call sim_pass,reset_rtl_at_zero,$(MODELS) $(TOP_RTL) checks/reset_x_tb.sv,reset_x_tb,RESET_AT_ZERO,,,RESET X PASS)

sim-reset-netlist: $(NETLISTS)
	$(call netlist_identity,$(NETLISTS))
	$(call sim_pass,reset_netlist,$(MODELS) $(NETLISTS) checks/reset_x_tb.sv,reset_x_tb,,,,RESET X PASS)
	$(call sim_pass,reset_netlist_at_zero,$(MODELS) $(NETLISTS) checks/reset_x_tb.sv,reset_x_tb,RESET_AT_ZERO,,,RESET X PASS)

# the reset of the BIST controller's mbist_fail register left out, in a copy
# of the RTL and in a copy of the top's netlist, and that of the lane's
# disabled register in a copy of the lane's netlist, which its clock in
# reset would still clear
MBIST_RTL = $(filter %/ed_mbist.sv,$(TOP_RTL))
sim-reset-faults:
	@mkdir -p $(FAULTS_DIR)
	python3 tests/cases/reset_faults.py rtl $(MBIST_RTL) "mbist_fail <= 1'b0;" $(FAULTS_DIR)/ed_mbist.sv
	$(call sim_fault,reset_rtl_removed,$(MODELS) $(subst $(MBIST_RTL),$(FAULTS_DIR)/ed_mbist.sv,$(TOP_RTL)) checks/reset_x_tb.sv,reset_x_tb,,,,RESET X FAIL)
	@grep -q "unknown after reset: mbist_fail" $(CHECKS_DIR)/reset_rtl_removed.log || { echo "reset_rtl_removed: mbist_fail not reported"; exit 1; }
	python3 tests/cases/reset_faults.py netlist $(TOP_NETLIST) u_mbist.mbist_fail $(FAULTS_DIR)/top_reset_removed.v
	$(call sim_fault,reset_netlist_removed,$(MODELS) $(LANE_NETLIST) $(FAULTS_DIR)/top_reset_removed.v checks/reset_x_tb.sv,reset_x_tb,,,,RESET X FAIL)
	@grep -q "unknown after reset: mbist_fail" $(CHECKS_DIR)/reset_netlist_removed.log || { echo "reset_netlist_removed: mbist_fail not reported"; exit 1; }
	python3 tests/cases/reset_faults.py netlist $(LANE_NETLIST) u_control.disabled $(FAULTS_DIR)/lane_reset_removed.v
	$(call sim_fault,reset_lane_removed,$(MODELS) $(FAULTS_DIR)/lane_reset_removed.v $(TOP_NETLIST) checks/reset_x_tb.sv,reset_x_tb,,,,RESET X FAIL)
	@grep -q "unknown before any clock edge in reset: u_lane0" $(CHECKS_DIR)/reset_lane_removed.log || { echo "reset_lane_removed: lane not reported"; exit 1; }

# memory BIST on the final netlist: a clean run with the kit's SRAM model,
# and a run with a stuck-at cell in lane 2's bank O, which BIST must report
# in mbist_fail and in that SRAM's MBIST_STATUS bit
sim-mbist: $(NETLISTS)
	$(call netlist_identity,$(NETLISTS))
	$(call sim_pass,mbist_netlist,$(MODELS) $(NETLISTS) checks/mbist_netlist_tb.sv,mbist_netlist_tb,,,,MBIST PASS)
	$(call sim_pass,mbist_netlist_stuck,$(STUCK_MODELS) $(NETLISTS) checks/mbist_netlist_tb.sv,mbist_netlist_tb,,,+sram_fault=u_lane2.u_bank_odd +expect_sram_fault=u_lane2.u_bank_odd,MBIST PASS)
	@$(MAKE) --no-print-directory sim-mbist-faults

# a stuck-at cell in each SRAM in turn, each reported in its own status bit
SRAM_NAMES := $(foreach lane,0 1 2 3,u_lane$(lane).u_bank_even u_lane$(lane).u_bank_odd) u_log_bank0 u_log_bank1
sim-mbist-banks: $(foreach bank,$(SRAM_NAMES),sim-mbist-stuck-$(bank))

sim-mbist-stuck-%: $(NETLISTS)
	$(call sim_pass,mbist_stuck_$*,$(STUCK_MODELS) $(NETLISTS) checks/mbist_netlist_tb.sv,mbist_netlist_tb,,,+sram_fault=$* +expect_sram_fault=$*,MBIST PASS)

# a stuck-at cell in log bank 1 that the run does not expect must fail it
sim-mbist-faults: $(NETLISTS)
	$(call sim_fault,mbist_netlist_unexpected,$(STUCK_MODELS) $(NETLISTS) checks/mbist_netlist_tb.sv,mbist_netlist_tb,,,+sram_fault=u_log_bank1,MBIST FAIL)
	@grep -q "mbist_fail 1, expected 0" $(CHECKS_DIR)/mbist_netlist_unexpected.log || { echo "mbist_netlist_unexpected: mbist_fail not reported"; exit 1; }
