# Power of the final netlists at the typical corner, with the activity of the
# testbench's power runs: the specification's ratios of standard-cell power,
# no SRAM enable in a disabled lane, pattern reads of a comparing lane, and
# flip-flops behind clock gates. Each run is simulated twice on the netlists
# (LANE_NETLIST and TOP_NETLIST of checks/sim.mk), once for the window that it
# prints and once to write its activity in that window. Parasitics are the
# flow's extraction unless POWER_LANE_SPEF and POWER_TOP_SPEF name others.
# GRADE=133 runs them with the testbench's clk_core at 7.5 ns.

POWER_DIR := $(BUILD)/power$(LEVEL_SUFFIX)
POWER_LANE_SPEF ?= $(LANE_BUILD)/final.spef
POWER_TOP_SPEF ?= $(TOP_BUILD)/final.spef
STA ?= sta

# the typical corner, at which sign-off takes power, with the flow platform's
# cell Liberty, which sign-off's timing reads
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# the testbench as the top's design file lists it, after the design's packages,
# which a netlist lacks and the testbench may import, under a probe that writes
# the activity and counts the SRAMs' enables
POWER_BENCH = $(shell python3 -c 'import json; design = json.load(open("$(TOP_DESIGN)")); \
  bench = design["bench"]["files"]; \
  print(" ".join([name for name in design["files"] if name.endswith("_pkg.sv") and name not in bench] + bench))')
POWER_PROBE := checks/power_sram_count.sv checks/power_read_count.sv checks/power_probe.sv
POWER_SCOPE := power_probe/bench/dut

# a run's plusargs from the design file, and the core clock's period last, as
# sign-off gives them
power_plusargs = $(shell python3 -c 'import json, sys; design = json.load(open("$(TOP_DESIGN)")); \
  print(next(entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[1]), \
  "+period_ns=%s" % design["clocks"][0]["period_ns"])' $(1))

SIGNOFF_CHECKS += power-checks

.PHONY: power-checks power power-gating power-faults

power-checks: power power-faults
	@echo "power-checks: PASS"

power: power-gating power-analysis-workload power-analysis-power_all_disabled power-analysis-power_one_lane \
  power-activity-compare_lengths
	tclsh checks/power_summary.tcl -workload $(POWER_DIR)/workload -disabled $(POWER_DIR)/power_all_disabled \
	  -one_lane $(POWER_DIR)/power_one_lane -lengths $(POWER_DIR)/compare_lengths -gating $(POWER_DIR)/gating \
	  -grade $(GRADE) -out $(POWER_DIR)/summary.txt

# $(1) folder, $(2) the testbench's run, $(3) lane netlist, $(4) top netlist
define power_activity
	@mkdir -p $(POWER_DIR)/$(1)
	@rm -f $(addprefix $(POWER_DIR)/$(1)/,window.log activity.log full.vcd activity.vcd)
	@md5sum $(3) $(4) | sed 's/^/power: $(1) netlist md5 /'
	@printf '%s\n' $(MODELS) $(3) $(4) $(POWER_BENCH) $(POWER_PROBE) > $(POWER_DIR)/$(1)/sources.f
	@$(call simulate,$(POWER_DIR)/$(1)/sources.f,power_probe,$(POWER_DIR)/$(1)/window.log,,,$(call power_plusargs,$(2))) \
	  || { tail -10 $(POWER_DIR)/$(1)/window.log; echo "power: FAIL $(1): run $(2) failed on the netlist"; exit 1; }
	@checks/power_run.sh passed $(POWER_DIR)/$(1)/window.log $(2)
	@if grep -q '^FIGURE power_from_ns' $(POWER_DIR)/$(1)/window.log; then \
	  window=$$(checks/power_run.sh window $(POWER_DIR)/$(1)/window.log) || exit 1; \
	  $(call simulate,$(POWER_DIR)/$(1)/sources.f,power_probe,$(POWER_DIR)/$(1)/activity.log,,,$(call power_plusargs,$(2)) $$window +power_vcd=$(POWER_DIR)/$(1)/full.vcd) \
	    || { tail -10 $(POWER_DIR)/$(1)/activity.log; echo "power: FAIL $(1): run $(2) failed on the netlist"; exit 1; }; \
	  checks/power_run.sh passed $(POWER_DIR)/$(1)/activity.log $(2) \
	  && checks/power_run.sh same $(POWER_DIR)/$(1)/window.log $(POWER_DIR)/$(1)/activity.log \
	  && checks/power_run.sh cut $(POWER_DIR)/$(1)/full.vcd $(POWER_DIR)/$(1)/activity.log $(POWER_DIR)/$(1)/activity.vcd \
	  || exit 1; \
	else \
	  cp $(POWER_DIR)/$(1)/window.log $(POWER_DIR)/$(1)/activity.log; \
	fi
	@grep '^power: window' $(POWER_DIR)/$(1)/activity.log | sed 's/^power:/power: $(1)/' || true
endef

# $(1) folder, $(2) lane netlist, $(3) top netlist, $(4) more settings
power_env = POWER_RUN=$(1) POWER_LIBS="$(POWER_LIBS)" POWER_LANE_NETLIST=$(2) POWER_TOP_NETLIST=$(3) \
  POWER_LANE_SPEF=$(POWER_LANE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_SDC=sdc/bungay_ed.sdc \
  POWER_OUT=$(POWER_DIR)/$(1)/power.txt $(4)
power_sta = $(STA) -no_init -no_splash -exit checks/power.tcl > $(POWER_DIR)/$(1)/power.log 2>&1

define power_analysis
	@mkdir -p $(POWER_DIR)/$(1)
	@rm -f $(POWER_DIR)/$(1)/power.txt $(POWER_DIR)/$(1)/hierarchy.txt
	@env $(call power_env,$(1),$(2),$(3),POWER_VCD=$(POWER_DIR)/$(1)/activity.vcd POWER_SCOPE=$(POWER_SCOPE)) \
	  $(call power_sta,$(1)) || { grep '^power: .*FAIL' $(POWER_DIR)/$(1)/power.log; tail -3 $(POWER_DIR)/$(1)/power.log; exit 1; }
	@grep -E '^power: \S+ (annotated_pct|total_mw|sram_mw|standard_cell_mw|PASS)' $(POWER_DIR)/$(1)/power.log
	$(call power_hierarchy,$(1),$(2),$(3))
endef

# $(1) folder, $(2) lane netlist, $(3) top netlist: each lane and the top's own
# logic by standard cells, clock tree and SRAMs, in hierarchy.txt
define power_hierarchy
	@tclsh checks/power_hierarchy.tcl -run $(1) -figures $(POWER_DIR)/$(1)/power.txt \
	  -instances $(POWER_DIR)/$(1)/power.instances.tsv -log $(POWER_DIR)/$(1)/activity.log \
	  -sources "$(2) $(3) $(POWER_LANE_SPEF) $(POWER_TOP_SPEF) $(POWER_DIR)/$(1)/activity.vcd" \
	  -out $(POWER_DIR)/$(1)/hierarchy.txt > $(POWER_DIR)/$(1)/hierarchy.log \
	  || { grep 'FAIL' $(POWER_DIR)/$(1)/hierarchy.log; exit 1; }
	@grep -E '^power: \S+ hierarchy (u_lane.|top|sum|design|PASS)( |$$)' $(POWER_DIR)/$(1)/hierarchy.log
endef

power-activity-%:
	$(call power_activity,$*,$*,$(LANE_NETLIST),$(TOP_NETLIST))

power-analysis-%: power-activity-%
	$(call power_analysis,$*,$(LANE_NETLIST),$(TOP_NETLIST))

power-gating:
	@mkdir -p $(POWER_DIR)/gating
	@rm -f $(POWER_DIR)/gating/power.txt
	@env $(call power_env,gating,$(LANE_NETLIST),$(TOP_NETLIST),POWER_GATING=1) $(call power_sta,gating) \
	  || { grep '^power: .*FAIL' $(POWER_DIR)/gating/power.log; tail -3 $(POWER_DIR)/gating/power.log; exit 1; }
	@grep -E '^power: gating (flops|gated_pct|lane_gated_inside_pct|top_gated_pct|held_gates|PASS)' $(POWER_DIR)/gating/power.log

# Fault cases, each of which must fail with its own message: a missing
# netlist, activity read under the wrong scope and activity without lane 3
# (on the disabled run's activity, which make power writes), every SRAM enable
# of the lane tied high, every clock gate of both levels left open, and the
# lane's search path gates left open.
POWER_FAULTS := $(POWER_DIR)/faults
POWER_OPEN_LANE := $(POWER_FAULTS)/lane_gates_open.v
POWER_OPEN_TOP := $(POWER_FAULTS)/top_gates_open.v
POWER_ENABLED_LANE := $(POWER_FAULTS)/lane_srams_enabled.v
POWER_SEARCH_OPEN := $(POWER_FAULTS)/lane_search_open.v

.PHONY: power-fault-missing power-fault-scope power-fault-partial power-fault-sram power-fault-gates power-fault-ratio
.PHONY: power-fault-hierarchy power-fault-target
power-faults: power-fault-missing power-fault-scope power-fault-partial power-fault-sram power-fault-gates power-fault-ratio \
  power-fault-hierarchy power-fault-target

# $(1) case, $(2) its log, $(3) a line it must print
define power_failed
	@grep -q -E -- '$(3)' $(2) || { tail -5 $(2); echo "power-fault-$(1): no line '$(3)'"; exit 1; }
	@grep -E -- '$(3)' $(2) | head -3 | sed 's/^/power-fault-$(1): /'
	@echo "power-fault-$(1): fails as it must"
endef

# $(1) case, $(2) settings, $(3) the line it must print
define power_fault_analysis
	@mkdir -p $(POWER_DIR)/$(1)
	@if env $(2) $(call power_sta,$(1)); then tail -3 $(POWER_DIR)/$(1)/power.log; echo "power-fault-$(patsubst fault_%,%,$(1)): passed"; exit 1; fi
	$(call power_failed,$(patsubst fault_%,%,$(1)),$(POWER_DIR)/$(1)/power.log,$(3))
endef

power-fault-missing:
	$(call power_fault_analysis,fault_missing,$(call power_env,fault_missing,$(POWER_FAULTS)/no_netlist.v,$(TOP_NETLIST),POWER_GATING=1),FAIL fault_missing: missing file .*no_netlist.v)

power-fault-scope:
	$(call power_fault_analysis,fault_scope,$(call power_env,fault_scope,$(LANE_NETLIST),$(TOP_NETLIST),POWER_VCD=$(POWER_DIR)/power_all_disabled/activity.vcd POWER_SCOPE=bungay_ed_tb/dut),FAIL fault_scope: activity for 0.00% of pins)

power-fault-partial:
	@mkdir -p $(POWER_FAULTS)
	python3 tests/cases/power_faults.py vcd $(POWER_DIR)/power_all_disabled/activity.vcd u_lane3 $(POWER_FAULTS)/no_lane3.vcd
	$(call power_fault_analysis,fault_partial,$(call power_env,fault_partial,$(LANE_NETLIST),$(TOP_NETLIST),POWER_VCD=$(POWER_FAULTS)/no_lane3.vcd POWER_SCOPE=$(POWER_SCOPE)),FAIL fault_partial: activity for [0-9.]+% of pins)
	@rm -f $(POWER_FAULTS)/no_lane3.vcd

# A_MEN of both banks tied high: the disabled lanes' SRAMs and the reads per
# compared word must fail
power-fault-sram:
	@mkdir -p $(POWER_FAULTS)
	python3 tests/cases/power_faults.py netlist $(LANE_NETLIST) $(SRAM) A_MEN 1 $(POWER_ENABLED_LANE)
	$(call power_activity,fault_sram_disabled,power_all_disabled,$(POWER_ENABLED_LANE),$(TOP_NETLIST))
	$(call power_analysis,fault_sram_disabled,$(POWER_ENABLED_LANE),$(TOP_NETLIST))
	$(call power_activity,fault_sram_lengths,compare_lengths,$(POWER_ENABLED_LANE),$(TOP_NETLIST))
	@if tclsh checks/power_summary.tcl -disabled $(POWER_DIR)/fault_sram_disabled -lengths $(POWER_DIR)/fault_sram_lengths \
	  > $(POWER_DIR)/fault_sram_lengths/summary.log; then echo "power-fault-sram: passed"; exit 1; fi
	$(call power_failed,sram,$(POWER_DIR)/fault_sram_lengths/summary.log,FAIL disabled: u_lane3.u_bank_odd of a disabled lane: A_MEN enabled)
	$(call power_failed,sram,$(POWER_DIR)/fault_sram_lengths/summary.log,FAIL lengths: L = 65536.* a word \(at most 1.0\))

# every clock gate of both levels open: no flip-flop behind a gate
power-fault-gates:
	@mkdir -p $(POWER_FAULTS)
	python3 tests/cases/power_faults.py netlist $(LANE_NETLIST) sg13g2_slgcp_1 GATE 1 $(POWER_OPEN_LANE)
	python3 tests/cases/power_faults.py netlist $(TOP_NETLIST) sg13g2_slgcp_1 GATE 1 $(POWER_OPEN_TOP)
	$(call power_fault_analysis,fault_gates,$(call power_env,fault_gates,$(POWER_OPEN_LANE),$(POWER_OPEN_TOP),POWER_GATING=1),FAIL fault_gates: [0-9.]+% of flip-flops behind clock gates)

# The lane's search path gates left open (the match-unit input register, the
# match units' stages and the search's last stages), which the testbench does
# not see: the comparing lane's match units switch as in a hunt.
power-fault-ratio:
	@mkdir -p $(POWER_FAULTS)
	python3 tests/cases/power_faults.py netlist $(LANE_NETLIST) sg13g2_slgcp_1 GATE 1 $(POWER_FAULTS)/lane_search_open_1.v u_rotator.u_search_gate
	python3 tests/cases/power_faults.py netlist $(POWER_FAULTS)/lane_search_open_1.v sg13g2_slgcp_1 GATE 1 $(POWER_FAULTS)/lane_search_open_2.v u_search.g_unit
	python3 tests/cases/power_faults.py netlist $(POWER_FAULTS)/lane_search_open_2.v sg13g2_slgcp_1 GATE 1 $(POWER_SEARCH_OPEN) u_search.u_stage
	@rm -f $(POWER_FAULTS)/lane_search_open_1.v $(POWER_FAULTS)/lane_search_open_2.v
	$(call power_activity,fault_ratio_workload,workload,$(POWER_SEARCH_OPEN),$(TOP_NETLIST))
	$(call power_analysis,fault_ratio_workload,$(POWER_SEARCH_OPEN),$(TOP_NETLIST))
	$(call power_activity,fault_ratio_one_lane,power_one_lane,$(POWER_SEARCH_OPEN),$(TOP_NETLIST))
	$(call power_analysis,fault_ratio_one_lane,$(POWER_SEARCH_OPEN),$(TOP_NETLIST))
	@if tclsh checks/power_summary.tcl -workload $(POWER_DIR)/fault_ratio_workload -one_lane $(POWER_DIR)/fault_ratio_one_lane \
	  > $(POWER_DIR)/fault_ratio_one_lane/summary.log; then tail -3 $(POWER_DIR)/fault_ratio_one_lane/summary.log; echo "power-fault-ratio: passed"; exit 1; fi
	$(call power_failed,ratio,$(POWER_DIR)/fault_ratio_one_lane/summary.log,FAIL one_lane: standard cells .* of full load \(at most 35%\))

# The workload's report by hierarchy (which make power writes) without lane
# 2's row, with a number that does not parse and with a stale netlist
# checksum, and the workload's instance table without lane 1's clock tree,
# whose parts then miss the design's clock and total power.
POWER_HIERARCHY_FAULTS := $(POWER_FAULTS)/hierarchy
POWER_HIERARCHY := $(POWER_DIR)/workload/hierarchy.txt

# $(1) case, $(2) options, $(3) the line it must print
define power_fault_hierarchy
	@if tclsh checks/power_hierarchy.tcl $(2) > $(POWER_HIERARCHY_FAULTS)/$(1).log; then \
	  tail -3 $(POWER_HIERARCHY_FAULTS)/$(1).log; echo "power-fault-hierarchy: $(1) passed"; exit 1; fi
	$(call power_failed,hierarchy,$(POWER_HIERARCHY_FAULTS)/$(1).log,$(3))
endef

power-fault-hierarchy:
	@mkdir -p $(POWER_HIERARCHY_FAULTS)
	grep -v '^u_lane2 ' $(POWER_HIERARCHY) > $(POWER_HIERARCHY_FAULTS)/no_lane2.txt
	$(call power_fault_hierarchy,no_lane2,-check $(POWER_HIERARCHY_FAULTS)/no_lane2.txt,FAIL hierarchy: no row u_lane2)
	sed -E 's/^(u_lane1 +)[0-9.]+/\1n.a./' $(POWER_HIERARCHY) > $(POWER_HIERARCHY_FAULTS)/unparsed.txt
	$(call power_fault_hierarchy,unparsed,-check $(POWER_HIERARCHY_FAULTS)/unparsed.txt,FAIL hierarchy: cannot parse .n\.a\.. as cells_mw of u_lane1)
	sed -E '1s/md5 [0-9a-f]{32}$$/md5 00000000000000000000000000000000/' $(POWER_HIERARCHY) > $(POWER_HIERARCHY_FAULTS)/stale.txt
	$(call power_fault_hierarchy,stale,-check $(POWER_HIERARCHY_FAULTS)/stale.txt,FAIL hierarchy: stale: \S+ has md5 [0-9a-f]{32})
	awk -F '\t' '!($$3 == "u_lane1" && $$4 == "clock")' $(POWER_DIR)/workload/power.instances.tsv \
	  > $(POWER_HIERARCHY_FAULTS)/no_lane1_clock.tsv
	$(call power_fault_hierarchy,no_lane1_clock,$(POWER_NO_LANE1_CLOCK),FAIL workload: clock_mw against the design.s: parts add up to .* off the total)

POWER_NO_LANE1_CLOCK = -run workload -figures $(POWER_DIR)/workload/power.txt \
  -instances $(POWER_HIERARCHY_FAULTS)/no_lane1_clock.tsv -log $(POWER_DIR)/workload/activity.log \
  -sources "$(LANE_NETLIST) $(TOP_NETLIST) $(POWER_LANE_SPEF) $(POWER_TOP_SPEF) $(POWER_DIR)/workload/activity.vcd" \
  -out $(POWER_HIERARCHY_FAULTS)/no_lane1_clock.txt

# The disabled run's figures with its standard-cell power set to release
# 2.1's at the grade must miss release 3.0's target.
POWER_TARGET_FAULT := $(POWER_FAULTS)/target
power-fault-target:
	@rm -rf $(POWER_TARGET_FAULT) && mkdir -p $(POWER_TARGET_FAULT)
	@cp $(POWER_DIR)/power_all_disabled/activity.log $(POWER_TARGET_FAULT)/
	@before=$$(if [ $(GRADE) = 133 ]; then echo 5.7160; else echo 5.1544; fi); \
	  sed -E "s/^standard_cell_mw .*/standard_cell_mw $$before/" $(POWER_DIR)/power_all_disabled/power.txt > $(POWER_TARGET_FAULT)/power.txt
	@if tclsh checks/power_summary.tcl -workload $(POWER_DIR)/workload -disabled $(POWER_TARGET_FAULT) -grade $(GRADE) \
	  > $(POWER_TARGET_FAULT)/summary.log; then tail -3 $(POWER_TARGET_FAULT)/summary.log; echo "power-fault-target: passed"; exit 1; fi
	$(call power_failed,target,$(POWER_TARGET_FAULT)/summary.log,FAIL disabled: release 3.0 target at $(GRADE) MHz)
