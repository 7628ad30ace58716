r16: release 1.1
================

Release 1.1 is commit fe74535: release 1.0 with the L_LOSSES ECO of run
r15. A fresh clone of that commit was built into an empty build folder and
signed off with the commands below, from 02:06 to 04:21 UTC on
2026-12-26, at 8 threads::

  make signoff THREADS=8          (SIGNOFF_JOBS=8)                           5,854 s of steps
  signoff run signoff/ed_lane_eco.toml --release -j 8 --out build/release/ed_lane_eco      475 s
  signoff run signoff/bungay_ed_eco.toml --release -j 8 --out build/release/bungay_ed_eco  772 s
  make handoff THREADS=8                                                     87 s

Verdicts
--------

``make signoff`` built release 1.0 (25 and 39 s) and its ECO (24 and 10 s),
ran the sign-off command on all four levels and then every project check on
each release::

  pass  signoff_ed_lane (720 s)
  pass  signoff_bungay_ed (785 s)
  pass  signoff_ed_lane_eco (600 s)
  pass  signoff_bungay_ed_eco (732 s)
  pass  flat-timing (128 s)
  pass  power-checks (1185 s)
  pass  final-floorplan-check-ed_lane (2 s)
  pass  final-floorplan-check-bungay_ed (3 s)
  pass  tm2-check (3 s)
  pass  sim-checks (28 s)
  pass  flat-timing_eco (159 s)
  pass  power-checks_eco (1370 s)
  pass  final-floorplan-check-ed_lane_eco (3 s)
  pass  final-floorplan-check-bungay_ed_eco (4 s)
  pass  tm2-check_eco (6 s)
  pass  sim-checks_eco (28 s)
  ed_lane: SIGNOFF PASS ed_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  bungay_ed: SIGNOFF PASS bungay_ed: 31 passed; not applicable: frozen, rebuilt, faults
  ed_lane_eco: SIGNOFF PASS ed_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
  bungay_ed_eco: SIGNOFF PASS bungay_ed_eco: 32 passed; not applicable: rebuilt, faults
  signoff: PASS

The release runs of release 1.1, lane first, with nothing on the pending
list::

  SIGNOFF PASS ed_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS bungay_ed_eco: 32 passed; not applicable: rebuilt, faults

``rebuilt`` has no committed views to judge, ``faults`` has no fault case
listed, and the lane has no hardened block below it for ``levels``. The
ECO levels add ``frozen`` to release 1.0's checks. The top's DRC ran the
kit's main rules alone, and density was not checked at either level.

Project checks of release 1.1
-----------------------------

::

  check_floorplan: PASS utilization: 50.5% of 558916 um2 free core area, 282362 um2 of cells at 12_final times 1.000 (target 49 to 51%)
  check_floorplan: PASS scan_chains: lengths 0:544 1:544 2:544 3:561
  check_floorplan: PASS utilization: 54.6% of 611770 um2 free core area, 333802 um2 of cells at 12_final times 1.000 (target 53 to 55%)
  check_floorplan: PASS ratio: die 3600.96 x 1440.18 um, 2.500:1 (target 2.4 to 2.6)
  check_floorplan: PASS scan_chains: lengths 16:1099 17:1102 18:1098 19:93
  check_tm2_spacing: 49 wide TopMetal2 shapes, 0 close parallel runs
  func   slow_1p08V_125C  0.272 / 0.000            0.305 / 0.000            0.197 top-own clk_core
  func   fast_1p32V_m40C  1.908 / 0.000            0.052 / 0.000            0.115 top-own clk_core
  disabled: standard cells 4.7162 mW, ... 8.05% of full load (at most 15%)
  one_lane: standard cells 15.1641 mW, ... 25.87% of full load (at most 35%)
  one_lane: lane 0 enabled its banks 2999 times in 3000 cycles, 0.9997 reads a cycle (at most 1.0)
  gating: 11909 of 12164 flip-flops (97.90%) behind a clock gate (at least 90%); inside the lanes 97.04%, the top's own 92.48%
  scan_top: SCAN PASS: 20 chains
  mbist_netlist: MBIST PASS: mbist_done 5152 cycles (42933.8 ns) after mbist_en, mbist_fail 0, fail bits 0000000000

The flat timing's mbist and shift modes read the same hold and skew as func,
and shift has 7.0 ns or more of setup slack. Release 1.0's checks in the
same run read as in run r14 (flat setup +0.315 ns, hold +0.052 ns, port
skew 0.234 ns; 8.06% and 25.86%; 97.89% of flops gated).

Figures against the record
--------------------------

Sign-off's ``record`` check compared every recorded figure with
``runs/signoff.csv`` and passed at all four levels (28, 29, 28 and 29
items). The columns are as the runs printed them.

=========================  ============  ============  ============  ============
Figure                     lane 1.0      lane 1.1      top 1.0       top 1.1
=========================  ============  ============  ============  ============
setup slack (ns)           0.80723       0.80033       0.31487       0.31487
hold slack (ns)            0.11137       0.11094       0.052485      0.052485
power at full load (mW)    13.91         13.93         59.755        59.832
die area (um2)             9.218e+05     9.218e+05     5.186e+06     5.186e+06
cell area (um2)            2.8008e+05    2.8236e+05    3.338e+05     3.338e+05
synthesized cells          13,879        14,013        10,158        10,158
timed endpoints            17,077        17,233        26,163        26,163
=========================  ============  ============  ============  ============

The final DEF and GDS of both releases in this run have the same checksums
as those of the build on which run r15 was recorded (MD5, first 12
digits): lane 76de8b4f6f0d and a8bb277a11c3, ECO lane b77c91b8edb5 and
3ceb9fee2158, top eff34cd7fde8, top of release 1.1 ce2490c0466e.

Hand-off
--------

``make handoff`` gathered 51 files of release 1.1 with their sources and
checksums into ``build/handoff``: the views of both levels from
``build/ed_lane_eco`` and ``build/bungay_ed_eco``, under the modules' names,
the power reports by hierarchy of ``make power ECO=1`` and their summary,
both ECO levels' sign-off reports, the static drop report with a drop map of
each level, and the netlist simulations of ``make sim-checks ECO=1`` with
their summaries::

  summary: IR within: VDD 0.7329%, VSS 0.6544% of 2% at 1.25 x full load
  ed_lane/ed_lane.gds  from build/ed_lane_eco/final.gds
  SIGNOFF PASS ed_lane_eco: 31 passed; failed: none; not applicable: rebuilt, levels, faults; not run: none
  SIGNOFF PASS bungay_ed_eco: 32 passed; failed: none; not applicable: rebuilt, faults; not run: none

The top's views of each corner were written with the ECO lane's view of the
same corner.

Open
----

The release leaves open what the README lists: the kit's extra DRC rules on
the top and metal density at both levels, which chip integration must run on
the filled chip; power taken at the typical corner on typical-only SRAM
views, so its figures are estimates; bits 10 to 15 of L_LOSSES and its
saturation shown by the proof alone; and the top's frozen table taken from
the released netlist rather than its layout.
