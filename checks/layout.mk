# The floorplan and scan targets of both levels' final layouts, and the
# TopMetal2 spacing rule on the top's GDS, which holds the lanes' layouts
# too (a lane routes no higher than TopMetal1, which its floorplan check
# holds it to). With ECO=1 the layouts of release 1.1 are checked with their
# module's settings, and the top with the ECO lane's views.
FINAL_FLOORPLAN_CHECKS := final-floorplan-check-ed_lane final-floorplan-check-bungay_ed
.PHONY: $(FINAL_FLOORPLAN_CHECKS) tm2-check

$(FINAL_FLOORPLAN_CHECKS): final-floorplan-check-%: $(BUILD)/%$(LEVEL_SUFFIX)/12_final.stamp
	$(if $(LEVEL_SUFFIX),LANE_VIEWS=$(LANE_BUILD)/views) CHECK_LEVEL=$* CHECK_DB=$(BUILD)/$*$(LEVEL_SUFFIX)/12_final.odb \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl

tm2-check: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< bungay_ed
