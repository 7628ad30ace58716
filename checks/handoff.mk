# make handoff: release 1.1, the ECO, in build/handoff: GDS, LEF, Liberty of
# each corner, netlist, parasitics and per-mode SDC of both levels from their
# final layouts, and the reports on them: power by hierarchy and the power
# summary of make power ECO=1, each level's sign-off report, static IR of
# each rail at full and 1.25 times full load with drop maps, and the memory
# BIST, scan shift and reset simulations of make sim-checks ECO=1. It runs
# none of those reports, and fails where one is missing or was made from
# other files than it hands over.
HANDOFF_LIBS := $(SLOW_LIBS)

export HANDOFF_LIBS PYTHON_EXE

.PHONY: handoff
handoff:
	$(MAKE) eco-sources ed_lane_eco-gds $(BUILD)/ed_lane_eco/views.stamp
	$(MAKE) bungay_ed_eco-gds $(BUILD)/bungay_ed_eco/views.stamp
	checks/handoff.sh $(BUILD) $(BUILD)/handoff _eco
