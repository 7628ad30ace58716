r14: release 1.0
================

Release 1.0 is commit b44b3ea. A fresh clone of that commit was built into an
empty build folder and signed off with the commands below, the lane first,
from 20:59 to 22:03 UTC (64 minutes, 8 threads)::

  make signoff THREADS=8          (SIGNOFF_JOBS=8)                      2,800 s
  signoff run signoff/ed_lane.toml --release -j 8 --out build/release/ed_lane      359 s
  signoff run signoff/bungay_ed.toml --release -j 8 --out build/release/bungay_ed  611 s
  make handoff THREADS=8                                                 64 s

Verdicts
--------

``make signoff`` built both levels (18 and 32 s), ran the sign-off command
on each and then every project check::

  pass  signoff_ed_lane (629 s)
  pass  signoff_bungay_ed (704 s)
  pass  flat-timing (152 s)
  pass  power-checks (1238 s)
  pass  ed_lane-final-floorplan-check (1 s)
  pass  bungay_ed-final-floorplan-check (2 s)
  pass  bungay_ed-tm2-check (4 s)
  pass  sim-checks (20 s)
  ed_lane: SIGNOFF PASS ed_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  bungay_ed: SIGNOFF PASS bungay_ed: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: PASS

The release runs, with nothing on the pending list::

  SIGNOFF PASS ed_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bungay_ed: 31 passed; not applicable: frozen, rebuilt, faults

``frozen`` and ``rebuilt`` have no ECO or committed views to judge, ``faults``
has no fault case listed, and the lane has no hardened block below it for
``levels``. The top's DRC ran the kit's main rules alone (``[decks]
extra_rules = false``), and density was not checked at either level.

Project checks
--------------

::

  check_floorplan: PASS utilization: 50.1% of 558916 um2 free core area, 280076 um2 of cells at 12_final times 1.000 (target 49 to 51%)
  check_floorplan: PASS utilization: 54.6% of 611770 um2 free core area, 333802 um2 of cells at 12_final times 1.000 (target 53 to 55%)
  check_floorplan: PASS ratio: die 3600.96 x 1440.18 um, 2.500:1 (target 2.4 to 2.6)
  check_tm2_spacing: 49 wide TopMetal2 shapes, 0 close parallel runs
  func   slow_1p08V_125C  0.315 / 0.000            0.314 / 0.000            0.234 top-own clk_core
  func   fast_1p32V_m40C  1.907 / 0.000            0.052 / 0.000            0.115 top-own clk_core
  disabled: ... 8.06% of full load (at most 15%)
  one_lane: ... 25.86% of full load (at most 35%)
  gating: 11841 of 12096 flip-flops (97.89%) behind a clock gate (at least 90%)
  one_lane: lane 0 enabled its banks 2999 times in 3000 cycles, 0.9997 reads a cycle (at most 1.0)
  mbist_netlist: MBIST PASS: mbist_done 5152 cycles (42933.8 ns) after mbist_en, mbist_fail 0
  scan_top: SCAN PASS: 20 chains

The flat timing's mbist and shift modes read the same hold and skew as func,
and shift has 7.0 ns or more of setup slack.

Figures against the record
--------------------------

Sign-off's ``record`` check compared every recorded figure with
``runs/signoff.csv`` and passed (28 of 28 in the lane, 29 of 29 in the top).
The r14 columns are as the runs printed them. The layouts are those of run
r12: the final DEF and GDS of both levels have the same checksums as that
build's.

=========================  ============  ============  ============  ============
Figure                     lane, r14     lane, record  top, r14      top, record
=========================  ============  ============  ============  ============
setup slack (ns)           0.80723       0.807232      0.31487       0.314872
hold slack (ns)            0.11137       0.111369      0.052485      0.052485
power at full load (mW)    13.91         13.9103       59.755        59.7548
die area (um2)             9.218e+05     921800        5.186e+06     5.18603e+06
cell area (um2)            2.8008e+05    280076        3.338e+05     333802
synthesized cells          13,879        13,879        10,158        10,158
timed endpoints            17,077        17,077        26,163        26,163
=========================  ============  ============  ============  ============

Hand-off
--------

``make handoff`` gathered 51 files with their sources and checksums into
``build/handoff``: the views of both levels, the power reports by hierarchy
and the summary, both sign-off reports, the static drop report with a drop
map of each level, and the netlist simulations with their summaries::

  summary: IR within: VDD 0.7321%, VSS 0.6535% of 2% at 1.25 x full load

It fails on a report made from other views than those it hands over. On the
build of run r12, which has the same views, a comment line appended to the
top's netlist after the reports were made left it to exit 1::

  handoff: stale build/power/workload/hierarchy.txt, its sources changed since:
  handoff: stale build/checks/scan_top.log, its sources changed since:
  handoff: stale build/checks/mbist_netlist.log, its sources changed since:

Open
----

The release leaves open what the README lists: the kit's extra DRC rules on
the top and metal density at both levels, which chip integration must run on
the filled chip, and power taken at the typical corner on typical-only SRAM
views, so its figures are estimates.
