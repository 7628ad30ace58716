r11: both levels signed off from a clean checkout
=================================================

A fresh clone of commit 007d2c9 was built into an empty build folder
(``make ed_lane-final ed_lane-gds ed_lane-views`` and then ``make
bungay_ed-final bungay_ed-gds``, 8 threads, 58 s), and each level was signed
off with ``signoff run ... -j 8 --record``, the lane first. The flow now has
the repair stage on the routed database of run r10, and the RTL is that of
the freeze at 7139322 (run r09). The project's own checks ran on the same
build. ``runs/signoff.csv`` holds the figures that this run wrote.

Verdicts
--------

::

  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS bungay_ed: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran the kit's main rules, not its extra rules, as its
configuration says. The lane ran both.

Own checks::

  pass flat-timing 145 s
  pass sim-checks 32 s
  pass ed_lane-floorplan-check 1 s
  pass bungay_ed-floorplan-check 2 s
  pass bungay_ed-tm2-check 3 s
  pass power-checks 1271 s

Flat timing of the top with its lanes::

  mode   corner           setup WNS/TNS (ns)       hold WNS/TNS (ns)        worst port skew (ns)
  func   slow_1p08V_125C  0.251 / 0.000            0.257 / 0.000            0.276 top-own clk_core
  func   fast_1p32V_m40C  2.036 / 0.000            0.100 / 0.000            0.112 top-own clk_core
  shift  slow_1p08V_125C  6.842 / 0.000            0.257 / 0.000            0.276 top-own clk_core
  shift  fast_1p32V_m40C  7.591 / 0.000            0.100 / 0.000            0.112 top-own clk_core

Power of the final netlists at the typical corner::

  power: workload: standard cells 58.4651 mW, SRAMs 1.4484 mW, total 59.9136 mW, activity of 100.00% of pins
  power: disabled: standard cells 4.5241 mW, ... 7.74% of full load (at most 15%)
  power: one_lane: standard cells 14.6137 mW, ... 25.00% of full load (at most 35%)
  power: one_lane: lane 0 enabled its banks 2999 times in 3000 cycles, 0.9997 reads a cycle (at most 1.0)
  power: gating: 11841 of 12096 flip-flops (97.89%) behind a clock gate (at least 90%)

Every fault case of the power checks failed as it must.

Figures
-------

=============================  ==================  ==========================
Figure                         ed_lane             bungay_ed
=============================  ==================  ==========================
setup, worst (ns)              +0.946              +0.251
hold, worst (ns)               +0.108              +0.100
router violations              0                   0
cells, synthesized             13,879              10,210 own
logic cells, all levels        13,060              62,007
cell area (um2)                277,612             324,823
utilization, rows              47.0%               43.0%
clock latency, skew (ns)       1.11, 0.15          2.14, 0.22
port skew (ns)                 0.066               0.077
clock slew at typical (ps)     64.6                60.3
power, workload (mW)           8.10                61.00
static drop VDD, VSS           0.058%, 0.036%      0.525%, 0.483%
mutants, all and control       100%, 75%           93%, 90%
lines, branches                100%, 99.6%         99.3%, 98.9%
=============================  ==================  ==========================

At 1.25 times full load the drops of the two levels add to 0.73% on VDD and
0.65% on VSS, against 2% per rail. The top's figure counts each lane at
14.3 mW, its share of the flat full-load power, since the lane's timing view
carries no power. Power and drop rest on the SRAM's typical Liberty and are
estimates.

Not run here: the kit's extra DRC rules on the top, metal density, and the
typical corner in flat timing.

Pictures of the final layouts (``make LEVEL-picture`` with ``RESOLUTION``
2.5 and 1.2 um a pixel): ``r11_top_final.png`` and ``r11_lane_final.png``.
