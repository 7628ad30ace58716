# make handoff: GDS, LEF, Liberty of each corner, netlist, parasitics and
# per-mode SDC of both levels from their final layouts, in build/handoff
HANDOFF_LIBS := $(SLOW_LIBS)
export HANDOFF_LIBS

.PHONY: handoff
handoff:
	$(MAKE) ed_lane-final ed_lane-gds ed_lane-views
	$(MAKE) bungay_ed-final bungay_ed-gds bungay_ed-views
	checks/handoff.sh $(BUILD) $(BUILD)/handoff
