# The chip takes a new base layout without change only if it keeps release
# 2.1's ports, pin shapes and layers, both outlines, the lanes' and the ten
# SRAMs' places and the six TopMetal2 taps a rail. The check holds the lane's
# LEF and the final DEFs, and the grade's sign-off configuration's power
# sources, item by item to the table written from release 2.1's views
# (scripts/pin_views_2_1.txt).
PIN_VIEWS_TABLE := scripts/pin_views_2_1.txt
PIN_VIEWS_CONFIG = signoff/bungay_ed$(LEVEL_SUFFIX).toml
SIGNOFF_CHECKS += pin-views-check pin-views-fault
.PHONY: pin-views-check pin-views-check-handoff pin-views-fault pin-views-table

# $(1) table, $(2) lane LEF, $(3) lane DEF, $(4) top DEF, $(5) configuration
pin_views_check = python3 -B scripts/check_pin_views.py $(1) --lane-lef $(2) --lane-def $(3) --top-def $(4) \
  --macro-lef $(SRAM_LEF) --config $(5)

pin-views-check:
	$(call pin_views_check,$(PIN_VIEWS_TABLE),$(LANE_BUILD)/views/ed_lane.lef,$(LANE_BUILD)/final.def,$(TOP_BUILD)/final.def,$(PIN_VIEWS_CONFIG))

# the views that make handoff hands over, the top's LEF among them
pin-views-check-handoff:
	$(call pin_views_check,$(PIN_VIEWS_TABLE),$(BUILD)/handoff/ed_lane/ed_lane.lef,$(LANE_BUILD)/final.def,$(TOP_BUILD)/final.def,$(PIN_VIEWS_CONFIG)) \
	  --top-lef $(BUILD)/handoff/bungay_ed/bungay_ed.lef

# Fault cases, each on a copy of one input of a layout that passes: a lane pin
# moved by one Metal4 track (0.48 um), left out and given twice, a statement
# that the reader does not know, a lane bank, a log bank and a top pin moved by
# one track, a tap's power source moved in the configuration, a top DEF that is
# missing and a table line that is not read. Each must fail with its own lines.
PIN_VIEWS_FAULTS = $(BUILD)/checks/pin_views_fault
pin_views_fault_copy = python3 tests/cases/pin_views_fault.py
pin_views_lane_lef := $(LANE_BUILD)/views/ed_lane.lef
pin_views_lane_def := $(LANE_BUILD)/final.def
pin_views_top_def := $(TOP_BUILD)/final.def
pin_views_counts = [0-9]+ items compared from 5 inputs: [0-9]+ equal, $(1) moved, $(2) missing, $(3) extra, $(4) unread, $(5) table lines unread

# $(1) case, $(2) table, $(3) lane LEF, $(4) lane DEF, $(5) top DEF, $(6) configuration,
# $(7) the lines that it must print, separated by |
define pin_views_fault_run
	@if $(call pin_views_check,$(2),$(3),$(4),$(5),$(6)) > $(PIN_VIEWS_FAULTS)/$(1).log 2>&1; then \
	  cat $(PIN_VIEWS_FAULTS)/$(1).log; echo "pin-views-fault: the $(1) case passed"; exit 1; fi
	@printf '%s\n' '$(7)' | tr '|' '\n' | sed 's/^ *//' | while IFS= read -r line; do \
	  grep -q -E -- "^check_pin_views: $$line" $(PIN_VIEWS_FAULTS)/$(1).log \
	    || { cat $(PIN_VIEWS_FAULTS)/$(1).log; echo "pin-views-fault: $(1): no line '$$line'"; exit 1; }; \
	done
	@sed 's/^/$(1): /' $(PIN_VIEWS_FAULTS)/$(1).log

endef

pin-views-fault:
	@rm -rf $(PIN_VIEWS_FAULTS) && mkdir -p $(PIN_VIEWS_FAULTS)
	@$(call pin_views_check,$(PIN_VIEWS_TABLE),$(pin_views_lane_lef),$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_CONFIG)) \
	  > $(PIN_VIEWS_FAULTS)/layout.log 2>&1 \
	  || { cat $(PIN_VIEWS_FAULTS)/layout.log; echo "pin-views-fault: the layout differs from the table already"; exit 1; }
	$(pin_views_fault_copy) lef-shift $(pin_views_lane_lef) $(PIN_VIEWS_FAULTS)/lane_pin.lef 'lreg_addr[0]' 0.48
	$(call pin_views_fault_run,lane_pin,$(PIN_VIEWS_TABLE),$(PIN_VIEWS_FAULTS)/lane_pin.lef,$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_CONFIG),\
	  moved pin ed_lane lreg_addr\[0\] in |FAIL $(call pin_views_counts,1,0,0,0,0))
	$(pin_views_fault_copy) lef-drop $(pin_views_lane_lef) $(PIN_VIEWS_FAULTS)/lane_missing.lef trigger
	$(call pin_views_fault_run,lane_missing,$(PIN_VIEWS_TABLE),$(PIN_VIEWS_FAULTS)/lane_missing.lef,$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_CONFIG),\
	  missing pin ed_lane trigger OUTPUT |FAIL $(call pin_views_counts,0,1,0,0,0))
	$(pin_views_fault_copy) lef-copy $(pin_views_lane_lef) $(PIN_VIEWS_FAULTS)/lane_extra.lef trigger trigger_copy
	$(call pin_views_fault_run,lane_extra,$(PIN_VIEWS_TABLE),$(PIN_VIEWS_FAULTS)/lane_extra.lef,$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_CONFIG),\
	  extra pin ed_lane trigger_copy OUTPUT |FAIL $(call pin_views_counts,0,0,1,0,0))
	$(pin_views_fault_copy) text $(pin_views_lane_lef) $(PIN_VIEWS_FAULTS)/lane_unread.lef '  CLASS BLOCK ;' '  CLASS BLOCK ;\n  PROPERTY spare 1 ;'
	$(call pin_views_fault_run,lane_unread,$(PIN_VIEWS_TABLE),$(PIN_VIEWS_FAULTS)/lane_unread.lef,$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_CONFIG),\
	  unread .*lane_unread.lef:[0-9]+: cannot read |FAIL $(call pin_views_counts,0,0,0,[1-9][0-9]*,0))
	$(pin_views_fault_copy) def-component $(pin_views_lane_def) $(PIN_VIEWS_FAULTS)/lane_bank.def u_bank_odd.u_macro 480
	$(call pin_views_fault_run,lane_bank,$(PIN_VIEWS_TABLE),$(pin_views_lane_lef),$(PIN_VIEWS_FAULTS)/lane_bank.def,$(pin_views_top_def),$(PIN_VIEWS_CONFIG),\
	  moved instance ed_lane u_bank_odd.u_macro |moved sram bungay_ed u_lane3/u_bank_odd.u_macro |FAIL $(call pin_views_counts,5,0,0,0,0))
	@rm -f $(PIN_VIEWS_FAULTS)/lane_bank.def
	$(pin_views_fault_copy) def-component $(pin_views_top_def) $(PIN_VIEWS_FAULTS)/top_bank.def u_log_bank1.u_macro 480
	$(call pin_views_fault_run,top_bank,$(PIN_VIEWS_TABLE),$(pin_views_lane_lef),$(pin_views_lane_def),$(PIN_VIEWS_FAULTS)/top_bank.def,$(PIN_VIEWS_CONFIG),\
	  moved instance bungay_ed u_log_bank1.u_macro |moved sram bungay_ed u_log_bank1.u_macro |FAIL $(call pin_views_counts,2,0,0,0,0))
	@rm -f $(PIN_VIEWS_FAULTS)/top_bank.def
	$(pin_views_fault_copy) def-pin $(pin_views_top_def) $(PIN_VIEWS_FAULTS)/top_pin.def reg_ack 480
	$(call pin_views_fault_run,top_pin,$(PIN_VIEWS_TABLE),$(pin_views_lane_lef),$(pin_views_lane_def),$(PIN_VIEWS_FAULTS)/top_pin.def,$(PIN_VIEWS_CONFIG),\
	  moved pin bungay_ed reg_ack in |FAIL $(call pin_views_counts,1,0,0,0,0))
	@rm -f $(PIN_VIEWS_FAULTS)/top_pin.def
	$(pin_views_fault_copy) text $(PIN_VIEWS_CONFIG) $(PIN_VIEWS_FAULTS)/source.toml '["TopMetal2", 3000.80, 1407.60]' '["TopMetal2", 3000.80, 1407.12]'
	$(call pin_views_fault_run,source,$(PIN_VIEWS_TABLE),$(pin_views_lane_lef),$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_FAULTS)/source.toml,\
	  moved source bungay_ed VSS in |FAIL $(call pin_views_counts,1,0,0,0,0))
	$(call pin_views_fault_run,top_missing,$(PIN_VIEWS_TABLE),$(pin_views_lane_lef),$(pin_views_lane_def),$(PIN_VIEWS_FAULTS)/no_top.def,$(PIN_VIEWS_CONFIG),\
	  unread cannot read .*no_top.def: No such file |FAIL $(call pin_views_counts,0,0,0,[1-9][0-9]*,0))
	$(pin_views_fault_copy) text $(PIN_VIEWS_TABLE) $(PIN_VIEWS_FAULTS)/table.txt 'outline bungay_ed 0 0 3600960 1440180' 'outline bungay_ed 0 0 3600960 1440.18'
	$(call pin_views_fault_run,table_line,$(PIN_VIEWS_FAULTS)/table.txt,$(pin_views_lane_lef),$(pin_views_lane_def),$(pin_views_top_def),$(PIN_VIEWS_CONFIG),\
	  $(PIN_VIEWS_FAULTS)/table.txt:[0-9]+: cannot read the line|FAIL $(call pin_views_counts,0,0,1,0,1))
	@echo "pin-views-fault: every case fails as it must"

# The table, written once from release 2.1: PIN_VIEWS_RELEASE is a checkout of
# its release commit with the build of run r28, and every input that it holds
# twice (the lane's LEF as handed over and as the top read it, the lane's DEF
# before and after the ECO, the configurations of both grades, with and
# without the ECO) must agree.
PIN_VIEWS_RELEASE ?=
pin-views-table:
	@test -n "$(PIN_VIEWS_RELEASE)" || { echo "pin-views-table: PIN_VIEWS_RELEASE names release 2.1's checkout with its build"; exit 1; }
	python3 -B scripts/pin_views.py --release "release 2.1 (commit 7374d18, run r28)" --root $(PIN_VIEWS_RELEASE) \
	  --lane-lef $(PIN_VIEWS_RELEASE)/build/handoff/ed_lane/ed_lane.lef $(PIN_VIEWS_RELEASE)/build/ed_lane/views/ed_lane.lef \
	  --lane-def $(PIN_VIEWS_RELEASE)/build/ed_lane_eco/final.def $(PIN_VIEWS_RELEASE)/build/ed_lane/final.def \
	  --top-def $(PIN_VIEWS_RELEASE)/build/bungay_ed_eco/final.def \
	  --top-lef $(PIN_VIEWS_RELEASE)/build/handoff/bungay_ed/bungay_ed.lef \
	  --macro-lef $(SRAM_LEF) \
	  --config $(foreach config,bungay_ed_eco bungay_ed_133_eco bungay_ed bungay_ed_133,$(PIN_VIEWS_RELEASE)/signoff/$(config).toml) \
	  > $(PIN_VIEWS_TABLE).new || { rm -f $(PIN_VIEWS_TABLE).new; exit 1; }
	mv $(PIN_VIEWS_TABLE).new $(PIN_VIEWS_TABLE)
