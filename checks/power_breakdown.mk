# Power of the testbench's power runs broken down by level, unit and part
# (checks/power_breakdown.tcl), from the activity that make power writes, at
# the grade's clock. Each run's table is in BREAKDOWN_DIR/RUN/breakdown.txt,
# with a table of every cell and of every clock gate beside it.
#   BREAKDOWN_ACTIVITY   folder of the runs' activity (RUN/activity.vcd and
#                        RUN/activity.log), make power's by default
#   BREAKDOWN_RUNS       the runs
#   BREAKDOWN_LANE_NETLIST, BREAKDOWN_TOP_NETLIST, BREAKDOWN_LANE_SPEF,
#   BREAKDOWN_TOP_SPEF   the netlists and parasitics that the activity is of
#   BREAKDOWN_TOP_DB     a placed top database (a trial without routing): its
#                        netlist and estimated parasitics replace the top's
#                        netlist and parasitics
#   BREAKDOWN_SDC        the top's constraints

SIGNOFF_CHECKS += power-breakdown power-breakdown-faults
STA ?= sta
BREAKDOWN_DIR ?= $(BUILD)/power_breakdown$(LEVEL_SUFFIX)
BREAKDOWN_ACTIVITY ?= $(POWER_DIR)
BREAKDOWN_RUNS ?= power_all_disabled workload power_one_lane
BREAKDOWN_LIBS ?= $(POWER_LIBS)
BREAKDOWN_LANE_NETLIST ?= $(LANE_NETLIST)
BREAKDOWN_TOP_NETLIST ?= $(TOP_NETLIST)
BREAKDOWN_LANE_SPEF ?= $(POWER_LANE_SPEF)
BREAKDOWN_TOP_SPEF ?= $(POWER_TOP_SPEF)
BREAKDOWN_SDC ?= sdc/bungay_ed.sdc
BREAKDOWN_TOP_DB ?=
BREAKDOWN_ESTIMATE = $(BREAKDOWN_DIR)/estimate

breakdown_top_netlist = $(if $(BREAKDOWN_TOP_DB),$(BREAKDOWN_ESTIMATE)/top.v,$(BREAKDOWN_TOP_NETLIST))
breakdown_top_spef = $(if $(BREAKDOWN_TOP_DB),$(BREAKDOWN_ESTIMATE)/top.spef,$(BREAKDOWN_TOP_SPEF))

# $(1) name, $(2) activity folder of the run, $(3) report
breakdown_env = BREAKDOWN_RUN=$(1) BREAKDOWN_LIBS="$(BREAKDOWN_LIBS)" \
  BREAKDOWN_TOP_NETLIST=$(breakdown_top_netlist) BREAKDOWN_LANE_NETLIST=$(BREAKDOWN_LANE_NETLIST) \
  BREAKDOWN_TOP_SPEF=$(breakdown_top_spef) BREAKDOWN_LANE_SPEF=$(BREAKDOWN_LANE_SPEF) \
  BREAKDOWN_SDC=$(BREAKDOWN_SDC) BREAKDOWN_SCOPE=$(POWER_SCOPE) \
  BREAKDOWN_VCD=$(2)/activity.vcd BREAKDOWN_LOG=$(2)/activity.log BREAKDOWN_OUT=$(3)
breakdown_sta = $(STA) -no_init -no_splash -exit checks/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-estimate power-breakdown-faults

power-breakdown: $(addprefix power-breakdown-,$(BREAKDOWN_RUNS))
	@for run in $(BREAKDOWN_RUNS); do \
	  grep -E "^breakdown: $$run (level +tree_own|sum|top|u_lane[0-3]) " $(BREAKDOWN_DIR)/$$run/breakdown.log; done
	@echo "power-breakdown: PASS"

power-breakdown-estimate: $(if $(BREAKDOWN_TOP_DB),$(BREAKDOWN_ESTIMATE)/top.spef)

$(BREAKDOWN_ESTIMATE)/top.spef: $(BREAKDOWN_TOP_DB)
	@mkdir -p $(BREAKDOWN_ESTIMATE)
	@env BREAKDOWN_DB=$(BREAKDOWN_TOP_DB) BREAKDOWN_LIBS="$(BREAKDOWN_LIBS)" BREAKDOWN_SPEF_OUT=$@ \
	  BREAKDOWN_NETLIST_OUT=$(BREAKDOWN_ESTIMATE)/top.v $(LAYOUT_RUN) checks/power_breakdown.tcl \
	  > $(BREAKDOWN_ESTIMATE)/estimate.log 2>&1 || { tail -5 $(BREAKDOWN_ESTIMATE)/estimate.log; exit 1; }
	@grep '^breakdown: ' $(BREAKDOWN_ESTIMATE)/estimate.log

power-breakdown-%: power-breakdown-estimate
	@mkdir -p $(BREAKDOWN_DIR)/$*
	@env $(call breakdown_env,$*,$(BREAKDOWN_ACTIVITY)/$*,$(BREAKDOWN_DIR)/$*/breakdown.txt) $(breakdown_sta) \
	  > $(BREAKDOWN_DIR)/$*/breakdown.log 2>&1 \
	  || { grep 'FAIL' $(BREAKDOWN_DIR)/$*/breakdown.log; tail -3 $(BREAKDOWN_DIR)/$*/breakdown.log; exit 1; }
	@grep -E '^breakdown: $* (sum .* tool|PASS)' $(BREAKDOWN_DIR)/$*/breakdown.log

# Fault cases, each of which must fail with its own message: the disabled
# run's activity cut to half its length, and its report (which make
# power-breakdown writes) without the top's column of ungated registers,
# with the top's shared clock tree left out of its table and totals, and
# without lane 2's table (checks/power_breakdown_fault.py).
BREAKDOWN_FAULTS = $(BREAKDOWN_DIR)/faults
BREAKDOWN_REPORT = $(BREAKDOWN_DIR)/power_all_disabled/breakdown.txt
BREAKDOWN_FAULT_ACTIVITY = $(BREAKDOWN_ACTIVITY)/power_all_disabled

# $(1) case, $(2) command, $(3) the line it must print
define breakdown_fault
	@if $(2) > $(BREAKDOWN_FAULTS)/$(1).log 2>&1; then \
	  tail -3 $(BREAKDOWN_FAULTS)/$(1).log; echo "power-breakdown-faults: $(1) passed"; exit 1; fi
	@grep -q -E -- '$(3)' $(BREAKDOWN_FAULTS)/$(1).log \
	  || { tail -5 $(BREAKDOWN_FAULTS)/$(1).log; echo "power-breakdown-faults: $(1): no line '$(3)'"; exit 1; }
	@grep -E -- '$(3)' $(BREAKDOWN_FAULTS)/$(1).log | head -2 | sed 's/^/power-breakdown-faults: $(1): /'
endef

power-breakdown-faults: power-breakdown-power_all_disabled
	@mkdir -p $(BREAKDOWN_FAULTS)/truncated
	head -c $$(( $$(stat -c %s $(BREAKDOWN_FAULT_ACTIVITY)/activity.vcd) / 2 )) $(BREAKDOWN_FAULT_ACTIVITY)/activity.vcd \
	  > $(BREAKDOWN_FAULTS)/truncated/activity.vcd
	cp $(BREAKDOWN_FAULT_ACTIVITY)/activity.log $(BREAKDOWN_FAULTS)/truncated/activity.log
	$(call breakdown_fault,truncated,env $(call breakdown_env,fault_truncated,$(BREAKDOWN_FAULTS)/truncated,$(BREAKDOWN_FAULTS)/truncated/breakdown.txt) $(breakdown_sta),FAIL fault_truncated: activity ends at \S+ ns$(comma) the window at \S+ ns)
	@rm -f $(BREAKDOWN_FAULTS)/truncated/activity.vcd
	python3 checks/power_breakdown_fault.py $(BREAKDOWN_REPORT) $(BREAKDOWN_FAULTS)/no_part.txt drop top ungated
	$(call breakdown_fault,no_part,env BREAKDOWN_CHECK=$(BREAKDOWN_FAULTS)/no_part.txt tclsh checks/power_breakdown.tcl,FAIL no_part: top: no column ungated)
	python3 checks/power_breakdown_fault.py $(BREAKDOWN_REPORT) $(BREAKDOWN_FAULTS)/zero_part.txt zero top tree_shared
	$(call breakdown_fault,zero_part,env BREAKDOWN_CHECK=$(BREAKDOWN_FAULTS)/zero_part.txt tclsh checks/power_breakdown.tcl,FAIL zero_part: the levels. sum against the tool.s total: \S+ mW against \S+ mW$(comma) \S+% off)
	python3 checks/power_breakdown_fault.py $(BREAKDOWN_REPORT) $(BREAKDOWN_FAULTS)/no_lane2.txt cut u_lane2
	$(call breakdown_fault,no_lane2,env BREAKDOWN_CHECK=$(BREAKDOWN_FAULTS)/no_lane2.txt tclsh checks/power_breakdown.tcl,FAIL no_lane2: no table of u_lane2)
	@echo "power-breakdown-faults: fails as it must"
