# Power of the final netlists at the typical corner, with the activity of the
# testbench's power runs: the specification's ratios of standard-cell power,
# no SRAM enable in a disabled lane, pattern reads of a comparing lane, and
# flip-flops behind clock gates. Each run is simulated twice on the netlists
# (LANE_NETLIST and TOP_NETLIST of checks/sim.mk), once for the window that it
# prints and once to write its activity in that window. Parasitics are the
# flow's extraction unless POWER_LANE_SPEF and POWER_TOP_SPEF name others.

POWER_DIR := $(BUILD)/power
POWER_LANE_SPEF ?= $(BUILD)/ed_lane/final.spef
POWER_TOP_SPEF ?= $(BUILD)/bungay_ed/final.spef
STA ?= sta

# Sign-off takes power at the typical corner with the flow platform's cell
# Liberty.
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# the testbench as the top's design file lists it, under a probe that writes
# the activity and counts the SRAMs' enables
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bungay_ed.json"))["bench"]["files"]))')
POWER_PROBE := checks/power_sram_count.sv checks/power_read_count.sv checks/power_probe.sv
POWER_SCOPE := power_probe/bench/dut

# a run's plusargs from the design file, and the core clock's period last, as
# sign-off gives them
power_plusargs = $(shell python3 -c 'import json, sys; design = json.load(open("designs/bungay_ed.json")); \
  print(next(entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[1]), \
  "+period_ns=%s" % design["clocks"][0]["period_ns"])' $(1))

SIGNOFF_CHECKS += power-checks

.PHONY: power-checks power power-gating

power-checks: power
	@echo "power-checks: PASS"

power: power-gating power-analysis-workload power-analysis-power_all_disabled power-analysis-power_one_lane \
  power-activity-compare_lengths
	tclsh checks/power_summary.tcl -workload $(POWER_DIR)/workload -disabled $(POWER_DIR)/power_all_disabled \
	  -one_lane $(POWER_DIR)/power_one_lane -lengths $(POWER_DIR)/compare_lengths -gating $(POWER_DIR)/gating \
	  -out $(POWER_DIR)/summary.txt

# $(1) folder, $(2) the testbench's run, $(3) lane netlist, $(4) top netlist
define power_activity
	@mkdir -p $(POWER_DIR)/$(1)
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
	@env $(call power_env,$(1),$(2),$(3),POWER_VCD=$(POWER_DIR)/$(1)/activity.vcd POWER_SCOPE=$(POWER_SCOPE)) \
	  $(call power_sta,$(1)) || { grep '^power: .*FAIL' $(POWER_DIR)/$(1)/power.log; tail -3 $(POWER_DIR)/$(1)/power.log; exit 1; }
	@grep -E '^power: \S+ (annotated_pct|total_mw|sram_mw|standard_cell_mw|PASS)' $(POWER_DIR)/$(1)/power.log
endef

power-activity-%:
	$(call power_activity,$*,$*,$(LANE_NETLIST),$(TOP_NETLIST))

power-analysis-%: power-activity-%
	$(call power_analysis,$*,$(LANE_NETLIST),$(TOP_NETLIST))

power-gating:
	@mkdir -p $(POWER_DIR)/gating
	@env $(call power_env,gating,$(LANE_NETLIST),$(TOP_NETLIST),POWER_GATING=1) $(call power_sta,gating) \
	  || { grep '^power: .*FAIL' $(POWER_DIR)/gating/power.log; tail -3 $(POWER_DIR)/gating/power.log; exit 1; }
	@grep -E '^power: gating (flops|gated_pct|lane_gated_inside_pct|top_gated_pct|held_gates|PASS)' $(POWER_DIR)/gating/power.log

