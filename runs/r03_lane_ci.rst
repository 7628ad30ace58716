r03: CI pieces of the lane
==========================

``make ed_lane-ci`` runs the flow through global placement, the checks on
that layout, the equivalence of its netlist with the RTL, and the early
sign-off of its DEF. From an empty build folder the flow, the checks and
the equivalence took 12 s of wall time on 8 threads (the lane RTL of
commit bbf4105). Picture: ``r02_lane_placed.png`` (the same floorplan).

The checks passed on the placed lane::

  checks: endpoints constrained, 2 macros legal, supplies connected

and each failed once on a copy of the project with one fault:

=====================================================  ==========================================================
Fault                                                  What failed
=====================================================  ==========================================================
no output delay on trigger                             check failed: unconstrained endpoints (1 endpoint)
false path to a pin that does not exist                checks: a constraint matches nothing (STA-0363, STA-0473)
bank E placed unmirrored                               check failed: orientation R0, planned MX
VDDARRAY! left out of the global connections           supply: 2 supply pins are not connected
one NAND2 of the placed netlist made a NOR2            equivalence NOT-EQUIVALENT (exit 1)
=====================================================  ==========================================================

The constraint fault also stops synthesis, whose run record counts a
constraint command that fails. The supply fault stops the power-grid stage,
which runs the same check.

Equivalence proves the placed netlist (scan stitched, scan outputs left
out, scan_en and test_mode held at 0) against the RTL in mode replace with
the synthesis stages as hints::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0, test_mode=0

The early sign-off cannot run in this checkout yet, since the lane's design
description (designs/ed_lane.json) does not exist; the run stops with
``design: there is no file designs/ed_lane.json``. On a scratch copy with a
draft of that file it passed with SIGNOFF PARTIAL: sdc 29 of 29,
constrained 26 of 26, exceptions 3 of 3, placement and lock not applicable.
That draft was not committed.
