# make handoff: the release in build/handoff: GDS, LEF, Liberty of
# each corner, netlist, parasitics and per-mode SDC of both levels from their
# final layouts, and the reports on them: power by hierarchy and the power
# summary of make power, each level's sign-off report, static IR of
# each rail at full and 1.25 times full load with drop maps, and the memory
# BIST, scan shift and reset simulations of make sim-checks. It runs
# none of those reports, and fails where one is missing or was made from
# other files than it hands over.
HANDOFF_LIBS := $(SLOW_LIBS)

export HANDOFF_LIBS PYTHON_EXE

.PHONY: handoff
handoff:
	$(MAKE) ed_lane-gds ed_lane-views bungay_ed-gds bungay_ed-views
	checks/handoff.sh $(BUILD) $(BUILD)/handoff
