# make signoff: both levels built to GDS, the sign-off command on each level
# in both grades' configurations (build/signoff/NAME), and every check in
# SIGNOFF_CHECKS at each grade, to which each check's fragment may add its
# own targets. Listed here: the floorplan check of both
# levels' final layouts, the TopMetal2 spacing check of the top and the
# simulations of the final netlists.
SIGNOFF_CHECKS += final-floorplan-check-ed_lane final-floorplan-check-bungay_ed tm2-check sim-checks

.PHONY: signoff
signoff:
	checks/signoff.sh $(SIGNOFF_CHECKS)
