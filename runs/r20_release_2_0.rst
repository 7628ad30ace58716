r20: sign-off of release 2.0
============================

A fresh clone of commit 26bb5b9 into an empty build folder ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff THREADS=8``. Its lane and top
were built again from the committed files and came out with the same final
DEFs as the builds of runs r18 and r19 (md5 642c6a23 and af736b93). Before
the project's checks began, the clone was brought to commit 28fd4df, whose
only change to a file that the run reads is the power check's rule for
drivers that load nothing, and the top's ``--release`` run below was made at
efd4b45, which names the lane's 120 MHz report in the top's 120 MHz
configuration. Neither changes the layout or a sign-off input of the lane.

Sign-off
--------

=================  ================================================================  =====
Configuration      Verdict                                                           Time
=================  ================================================================  =====
``ed_lane``        SIGNOFF PASS, 29 checks (record written)                          654 s
``bungay_ed``      SIGNOFF PASS, 30 checks (record written)                          821 s
``ed_lane_133``    SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim  589 s
``bungay_ed_133``  SIGNOFF OPEN, 25 passed; open: the same and levels                551 s
=================  ================================================================  =====

Each 133 MHz configuration is open on the rows of ``tb/pending`` alone: the
locked log test's R7 check of the gap between two snapshots, and the checks
that need that run to pass. ``levels`` of ``bungay_ed_133`` is open because
the lane's 133 MHz report is.

``signoff run --release`` in the same clone, the lanes first:

=================  =======================================================
Configuration      Verdict
=================  =======================================================
``ed_lane``        SIGNOFF PASS, 30 checks (record compared)
``bungay_ed``      SIGNOFF PASS, 31 checks, at efd4b45
``ed_lane_133``    SIGNOFF FAIL: bench, coverage, mutants, gatesim
``bungay_ed_133``  SIGNOFF FAIL: bench, coverage, mutants, gatesim, levels
=================  =======================================================

At a release an open item fails, so the 133 MHz configurations fail on their
open rows and on nothing else. The top's first ``--release`` run, at
28fd4df, failed ``levels`` and ``record``: with no report named for its
lane it took the latest lane report, by then ``ed_lane_133``'s, which is
open and counts 15.98 mW a lane. Commit efd4b45 names the lane's 120 MHz
report, and the run again passed.

Figures
-------

====================================  ============================  ===============
Figure                                120 MHz                       133 MHz
====================================  ============================  ===============
lane setup / hold (ns)                +0.965 / +0.110               +0.157 / +0.110
top setup / hold (ns)                 +0.911 / +0.051               +0.103 / +0.051
flat setup / hold (ns)                +0.911 / +0.051               +0.103 / +0.051
port skew, lane / top / flat (ns)     0.047 / 0.096 / 0.136 (both)
lane power at full load (sign-off)    14.39 mW                      15.98 mW
top power at full load (sign-off)     62.16 mW                      69.05 mW
static drop at full load, lane / top  0.099% / 0.507%               0.110% / 0.563%
====================================  ============================  ===============

Project checks
--------------

Every check of ``make signoff`` passed at both grades (``GRADE=120`` and
``GRADE=133``): flat timing in every mode and corner (150 and 120 s), the
spare-cell checks and their fault cases, the pin table's fault case, power of
the three workloads with the ratios, clock gates, SRAM enables and reads
(1,300 and 1,181 s), the floorplan checks of both final layouts, the
TopMetal2 rule and the scan, reset and memory BIST simulations of the final
netlists. The script's verdict::

  signoff: OPEN (ed_lane_133 bungay_ed_133 open on the rows of tb/pending; every other step passed)

=======================================  =============  =============
Project figure                           120 MHz        133 MHz
=======================================  =============  =============
power at full load, estimate (typical)   62.41 mW       69.33 mW
all lanes disabled, share of cell power  8.60%          8.59%
one lane comparing, share of cell power  26.44%         26.43%
flip-flops behind clock gates            97.70%         97.70%
drop at 1.25 times full load, VDD / VSS  0.76% / 0.68%  0.84% / 0.75%
memory BIST, cycles to ``mbist_done``    5,152          5,152
=======================================  =============  =============

``make handoff`` then handed over the views once, the constraints of each
grade and mode and both grades' reports (88 files in its manifest), with the fix of commit 9e54490 to its check that a 133 MHz report names its
level's layout.

Not covered: the kit's extra DRC rules and metal density at the top, as in
every release; coverage and mutants at 7.5 ns, which the open log run stops,
and which the same RTL meets at 120 MHz.
