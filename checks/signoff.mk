# make signoff: release 1.0 and its ECO, release 1.1, built to GDS, the
# sign-off command on each of their four levels (build/signoff/LEVEL), and
# every check in SIGNOFF_CHECKS on each release, to which each check's
# fragment may add its own targets. Listed here: the floorplan check of both
# levels' final layouts, the TopMetal2 spacing check of the top and the
# simulations of the final netlists.
SIGNOFF_CHECKS += final-floorplan-check-ed_lane final-floorplan-check-bungay_ed tm2-check sim-checks

.PHONY: signoff
signoff:
	checks/signoff.sh $(SIGNOFF_CHECKS)
