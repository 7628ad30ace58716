# The floorplan and scan targets of both levels' final layouts, and the
# TopMetal2 spacing rule on the top's GDS, which holds the lanes' layouts
# too (a lane routes no higher than TopMetal1, which its floorplan check
# holds it to). Both grades share the layout.
FINAL_FLOORPLAN_CHECKS := final-floorplan-check-ed_lane final-floorplan-check-bungay_ed
.PHONY: $(FINAL_FLOORPLAN_CHECKS) tm2-check

$(FINAL_FLOORPLAN_CHECKS): final-floorplan-check-%: $(BUILD)/%/12_final.stamp
	CHECK_LEVEL=$* CHECK_DB=$(BUILD)/$*/12_final.odb \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl

tm2-check: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< bungay_ed
