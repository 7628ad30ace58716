# Checks of release 2.1's layouts: the top's final DEF against release 2.0's
# (design review R16) and the ECO lane's spare cells against the ECO's list
# of used cells (design review R19), each with its fault cases.
ECO_CHECKS := top-def-check top-def-faults final-spares-check-eco-fault
SIGNOFF_CHECKS += $(ECO_CHECKS)
.PHONY: $(ECO_CHECKS)

# The top does not change in the ECO, so its final DEF must be release 2.0's
# byte for byte: its placement, pins, outline and wiring with it.
TOP_DEF ?= $(TOP_BUILD)/final.def
# md5 of release 2.0's final top DEF, built and signed off in run r24
TOP_DEF_MD5 := 5f700c6b8b5488451a4864b5333df715
TOP_DEF_FAULT_DIR = $(BUILD)/checks/top_def_fault

top-def-check: $(TOP_BUILD)/12_final.stamp
	python3 scripts/check_top_def.py $(TOP_DEF) $(TOP_DEF_MD5)

# A copy of the DEF must pass, and the copy with one cell moved by one site
# (tests/cases/top_def_move.py) must fail on its checksum.
top-def-faults: $(TOP_BUILD)/12_final.stamp
	@rm -rf $(TOP_DEF_FAULT_DIR) && mkdir -p $(TOP_DEF_FAULT_DIR)
	cp $(TOP_DEF) $(TOP_DEF_FAULT_DIR)/final.def
	python3 scripts/check_top_def.py $(TOP_DEF_FAULT_DIR)/final.def $(TOP_DEF_MD5)
	python3 tests/cases/top_def_move.py $(TOP_DEF_FAULT_DIR)/final.def $(TOP_DEF_FAULT_DIR)/moved.def
	@test "$$(diff $(TOP_DEF_FAULT_DIR)/final.def $(TOP_DEF_FAULT_DIR)/moved.def | grep -c '^[<>]')" = 2 \
	  || { echo "top-def-faults: the moved copy differs in more than one line"; exit 1; }
	@if python3 scripts/check_top_def.py $(TOP_DEF_FAULT_DIR)/moved.def $(TOP_DEF_MD5) > $(TOP_DEF_FAULT_DIR)/moved.log 2>&1; then \
	  cat $(TOP_DEF_FAULT_DIR)/moved.log; echo "top-def-faults: the moved cell passed"; exit 1; fi
	@grep -q "^check_top_def: FAIL .* has md5 [0-9a-f]*, not $(TOP_DEF_MD5)$$" $(TOP_DEF_FAULT_DIR)/moved.log \
	  || { cat $(TOP_DEF_FAULT_DIR)/moved.log; echo "top-def-faults: the moved cell did not fail on its checksum"; exit 1; }
	@cat $(TOP_DEF_FAULT_DIR)/moved.log
	@echo "top-def-faults: fails as it must"

# the ECO lane's spares, the used ones as the ECO's list says
ECO_SPARES_DB ?= $(BUILD)/ed_lane_eco/12_final.odb
ECO_SPARES_USED ?= $(BUILD)/ed_lane_eco/used_spares.txt
ECO_SPARES_DIR = $(BUILD)/checks/spares_eco
eco_spares_run = CHECK_LEVEL=ed_lane CHECK_DB=$(ECO_SPARES_DB) CHECK_SPARES_USED=$(1) CHECK_EDIT=$(2) \
  $(LAYOUT_RUN) scripts/check_spares.tcl

# The ECO lane must pass with its list, and fail each fault case on its own
# item: an unused NAND2's input on rst_n, a used spare's input moved off its
# listed net, a used spare deleted (tests/cases/spares_eco_fault_*.tcl), and
# a list that leaves out one pin of its first cell.
eco_spares_fault_cases := unused used removed unlisted
eco_spares_lines_unused := FAIL inputs_tied: 1 unused spare inputs not on a tie cell: [^ ]*/A on rst_n|PASS used:
eco_spares_lines_used := FAIL used: .* 1 differences: [^ ]* on rst_n, listed on|PASS inputs_tied:
eco_spares_lines_removed := FAIL used: .* not in the layout
eco_spares_lines_unlisted := FAIL used: .* not listed

final-spares-check-eco-fault: $(BUILD)/ed_lane_eco/12_final.stamp
	@rm -rf $(ECO_SPARES_DIR) && mkdir -p $(ECO_SPARES_DIR)
	@$(call eco_spares_run,$(ECO_SPARES_USED),) > $(ECO_SPARES_DIR)/clean.log 2>&1 \
	  && grep -q "^check_spares: ed_lane PASS$$" $(ECO_SPARES_DIR)/clean.log \
	  || { grep "^check_spares\|rror" $(ECO_SPARES_DIR)/clean.log | tail -12; \
	       echo "final-spares-check-eco-fault: the ECO layout fails without a fault"; exit 1; }
	@grep "^check_spares" $(ECO_SPARES_DIR)/clean.log
	@awk '!done && NF > 1 && $$1 !~ /^#/ { sub(/[ \t]+[^ \t]+[ \t]*$$/, ""); done = 1 } { print }' \
	  $(ECO_SPARES_USED) > $(ECO_SPARES_DIR)/unlisted.txt
	@for case in $(eco_spares_fault_cases); do \
	  edit=tests/cases/spares_eco_fault_$$case.tcl; list=$(ECO_SPARES_USED); \
	  if [ $$case = unlisted ]; then edit=; list=$(ECO_SPARES_DIR)/unlisted.txt; fi; \
	  if $(call eco_spares_run,$$list,$$edit) > $(ECO_SPARES_DIR)/$$case.log 2>&1; then \
	    echo "final-spares-check-eco-fault: the $$case case passed"; exit 1; fi; \
	  grep -q "^check_spares: ed_lane FAIL" $(ECO_SPARES_DIR)/$$case.log \
	    || { tail -5 $(ECO_SPARES_DIR)/$$case.log; echo "final-spares-check-eco-fault: the $$case case did not run to its verdict"; exit 1; }; \
	done
	@$(foreach case,$(eco_spares_fault_cases),echo '$(eco_spares_lines_$(case))' | tr '|' '\n' | while IFS= read -r line; do \
	  grep -q -E -- "^check_spares: $$line" $(ECO_SPARES_DIR)/$(case).log \
	    || { grep "^check_spares" $(ECO_SPARES_DIR)/$(case).log; echo "final-spares-check-eco-fault: $(case): no line '$$line'"; exit 1; }; \
	done &&) true
	@grep -H "^fault:\|^check_spares: FAIL" $(foreach case,$(eco_spares_fault_cases),$(ECO_SPARES_DIR)/$(case).log)
	@echo "final-spares-check-eco-fault: fails as it must"

# The floorplan check of the ECO lane on its two scan faults: without the list
# of used spares the used flops count as spares on a chain, and with an
# unused spare flop added to the list that flop is a used one on no chain.
FLOORPLAN_ECO_DIR = $(BUILD)/checks/floorplan_eco
SIGNOFF_CHECKS += final-floorplan-check-eco-fault
.PHONY: final-floorplan-check-eco-fault
final-floorplan-check-eco-fault: $(BUILD)/ed_lane_eco/12_final.stamp
	@rm -rf $(FLOORPLAN_ECO_DIR) && mkdir -p $(FLOORPLAN_ECO_DIR)
	@{ cat $(ECO_SPARES_USED); echo "spare_0_sdfrbpq_1_0 CLK=clk"; } > $(FLOORPLAN_ECO_DIR)/used_plus.txt
	@for case in unlisted extra; do \
	  list=; [ $$case = extra ] && list=$(FLOORPLAN_ECO_DIR)/used_plus.txt; \
	  if CHECK_LEVEL=ed_lane CHECK_DB=$(ECO_SPARES_DB) CHECK_SPARES_USED=$$list $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_ECO_DIR)/$$case.log 2>&1; then echo "final-floorplan-check-eco-fault: the $$case case passed"; exit 1; fi; \
	done
	@grep -q "^check_floorplan: FAIL scan_chains: .*spare spare_1[789]_sdfrbpq_1_0 is on a chain" $(FLOORPLAN_ECO_DIR)/unlisted.log \
	  || { grep "^check_floorplan" $(FLOORPLAN_ECO_DIR)/unlisted.log; echo "final-floorplan-check-eco-fault: no spare on a chain"; exit 1; }
	@grep -q "^check_floorplan: FAIL scan_chains: .*used spare spare_0_sdfrbpq_1_0 is on no chain" $(FLOORPLAN_ECO_DIR)/extra.log \
	  || { grep "^check_floorplan" $(FLOORPLAN_ECO_DIR)/extra.log; echo "final-floorplan-check-eco-fault: no used spare off the chains"; exit 1; }
	@grep -h "^check_floorplan: FAIL" $(FLOORPLAN_ECO_DIR)/unlisted.log $(FLOORPLAN_ECO_DIR)/extra.log
	@echo "final-floorplan-check-eco-fault: fails as it must"
