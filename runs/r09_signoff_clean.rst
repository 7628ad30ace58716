r09: sign-off of both levels from a clean checkout
==================================================

Both levels were built from a fresh clone of commit 7d9ec81 into an empty
build folder (``make ed_lane-final ed_lane-gds ed_lane-views`` and then
``make bungay_ed-final bungay_ed-gds``, 8 threads) and signed off with
``signoff run ... -j 8 --record``, the lane first, so that the top's
``levels``, ``drc`` and ``lvs`` checks find the lane's own run on the same
GDS. The design inputs of that commit are those of the RTL freeze below. The
commits after it change only records and the sign-off configuration's
pending list. ``runs/signoff.csv`` holds the figures this run wrote.

RTL freeze
----------

The RTL is frozen at commit 7139322. The last changes before it each answer a
report or a failing test:

* 5d86d99, an L_LOSS write in lock applied from the next word (the bench's
  ``log`` run).
* 136584f, assertions judged only once their domain's reset has acted (the
  three reset runs stopped at time 0 from a random start).
* 295dade, ``MATCH_UNITS`` taken from ``ed_pkg``, so that the reference model
  reads the same value.
* 7139322, the event queues and the snapshot bank as packed arrays (read as
  memory cells they stopped the sign-off's RTL check and its mutant prover).

Later RTL changes need such a reason.

Verdicts
--------

::

  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL bungay_ed (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The top's one failing item, from its report::

  FAIL  slack        64 of 66 items passed, 166 s
        fail setup/func/slow_1p08V_125C: -0.46403 ns (at least 0), u_event_log.captured[18]$_DFF_P_/Q
             to u_reg_file.access_rdata[18]$_DFF_PP0_/D; 1 of 7683 endpoints miss, by 0.464 ns in all
        fail setup/mbist/slow_1p08V_125C: -0.46403 ns (at least 0), the same path

The path runs from log bank 0's capture register, fixed at the bank's pins in
the north-west corner, across about 1.5 mm of the strip to the register file.
The flow repairs timing on estimated and then nominal extracted wires, and
sign-off extracts with the maximum RC, 1.12 times nominal. Run r06 of the top,
built with four threads for the tree and global route, read +0.312 ns on the
same path, so the margin on these long read wires is thin in every build. A
repair stage on the routed database with extracted wires is the fix, and the
miss stands in ``signoff/pending`` until it passes.

Figures
-------

=============================  ==================  ==================
Figure                         ed_lane             bungay_ed
=============================  ==================  ==================
setup, worst (ns)              +0.946              -0.464
hold, worst (ns)               +0.030 (fast)       +0.096 (fast)
router violations              0                   0
DRC, LVS, antenna              pass                pass (main rules)
cells (logic, synthesized)     13,060              9,767 own, 62,007 all levels
cell area (um2)                277,260             324,139
clock latency, skew (ns)       1.11, 0.15          2.39, 0.33
port skew (ns)                 0.066               0.218
clock slew at typical (ps)     64.6                70.5
power, workload (mW)           8.10                61.13
static drop VDD, VSS           0.058%, 0.036%      0.526%, 0.484%
mutants, all and control       100%, 75%           93%, 90%
lines, branches                100%, 99.6%         99.3%, 98.9%
=============================  ==================  ==================

The top's power counts each lane at 14.3 mW, its share of the flat full-load
power of run r08 (the lane's timing view carries no power), and the lane's
own figure is that of ``u_lane0`` in the same workload. Power and drop rest
on the SRAM's typical Liberty and are estimates.

The project's own checks were run on the same build: ``sim-checks``,
``ed_lane-floorplan-check``, ``bungay_ed-floorplan-check`` and
``bungay_ed-tm2-check`` passed, and ``flat-timing`` failed on the top's
path above::

  mode   corner           setup WNS/TNS (ns)       hold WNS/TNS (ns)        worst port skew (ns)
  func   slow_1p08V_125C  -0.464 / -0.464          0.267 / 0.000            0.329 top clk_core
  func   fast_1p32V_m40C  2.056 / 0.000            0.030 / 0.000            0.121 top clk_core
  shift  slow_1p08V_125C  6.728 / 0.000            0.267 / 0.000            0.329 top clk_core
  shift  fast_1p32V_m40C  7.557 / 0.000            0.030 / 0.000            0.121 top clk_core
  flat_timing: FAIL
