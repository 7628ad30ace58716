# make signoff: both levels built to GDS, the sign-off command on each
# (build/signoff/LEVEL), and every check in SIGNOFF_CHECKS, to which each
# check's fragment may add its own targets. Listed here: the floorplan check
# of both levels' final layouts, the TopMetal2 spacing check of the top (the lane routes no
# higher than TopMetal1, which its floorplan check holds it to) and the
# simulations of the final netlists.
SIGNOFF_CHECKS += ed_lane-final-floorplan-check bungay_ed-final-floorplan-check bungay_ed-tm2-check sim-checks

.PHONY: signoff
signoff:
	checks/signoff.sh $(SIGNOFF_CHECKS)
