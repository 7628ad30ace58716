r29: where release 2.1's idle power goes
========================================

Release 3.0 must take 25% off release 2.1's standard-cell power with every
lane disabled, which run r28 measured at 5.15 mW at 120 MHz and 5.72 mW at
133 MHz, and design review R28 asks where that power goes before any measure
is designed. This run breaks the power check's runs ``power_all_disabled``,
``power_one_lane`` and ``workload`` down by level, unit and part, on release
2.1's final netlists and parasitics (the build of run r28, commit 7374d18)
with run r28's activity (``build/power_eco`` and ``build/power_133_eco``), at
both grades.

Method
------

``make power-breakdown`` (``checks/power_breakdown.mk``) runs
``checks/power_breakdown.tcl`` in sta with the Liberty, constraints (mode
func, the grade's clock), parasitics and activity that ``make power`` reads,
and writes ``breakdown.txt`` for each run, with a table of every cell and of
every clock gate beside it. Each leaf cell of the top and of each lane's own
netlist goes to one unit and one part:

- Units are the RTL instances of the level, read from the flattened names
  that flops, clock gates, SRAMs and much of the logic keep
  (``u_event_log`` with its queues, each ``gen_master[n].u_master`` apart).
  The spare cells are a unit of their own.
- The clock trees are walked from ``clk_core`` and ``clk_reg``. A tree cell's
  power is shared among the units of the sinks below it by sink count: SRAM
  and register clock pins, clock gates, and a lane's clock pin, which counts
  for the lane gate above it. The part is ``tree_own`` where every sink is
  of one unit and ``tree_shared`` otherwise. Tree cells below a gate are
  ``gated_tree``.
- A register is gated when a clock gate of its own level lies above it, so a
  lane's registers behind the top's lane gate alone count as ungated in the
  lane.
- A logic cell without a unit in its name goes to the unit of the first
  registers, gates or SRAMs that its outputs reach. A cell that reaches
  none of its level's (a driver of ports or of a lane's pins) goes to the
  unit of those that drive it. A cell that reaches several units, or none
  either way, is the rest.
- The parts hold dynamic power (internal and switching, a net's switching
  counted at its driver). Leakage of every part is a column of its own.

The report fails when the levels' sum is more than 0.5% off report_power's
total, when a level's table or a part's column is missing, a row does not
add up, a number does not parse, the activity covers less than 95% of the
pins, a driver that loads a pin has no parasitics, or the activity file ends
before the window that the simulation printed. Every run passed::

  breakdown: power_all_disabled sum 5.2432 mW, tool 5.2432 mW, 0.000% off (at most 0.5%)
  breakdown: power_one_lane sum 20.3895 mW, tool 20.3895 mW, 0.000% off (at most 0.5%)
  breakdown: workload sum 62.3464 mW, tool 62.3459 mW, 0.001% off (at most 0.5%)
  breakdown: power_all_disabled sum 5.8142 mW, tool 5.8142 mW, 0.000% off (at most 0.5%)
  breakdown: power_one_lane sum 22.6440 mW, tool 22.6440 mW, 0.000% off (at most 0.5%)
  breakdown: workload sum 69.2537 mW, tool 69.2532 mW, 0.001% off (at most 0.5%)

The standard-cell figures are run r28's: 5.154, 16.035 and 60.897 mW at
120 MHz (8.46% and 26.33%), 5.716, 17.806 and 67.645 mW at 133 MHz.

Levels
------

Total power in mW, SRAMs included, 120 / 133 MHz:

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 14 14

   * - Run
     - Top
     - Lanes 0 to 3
     - SRAMs
     - Total
   * - ``power_all_disabled``
     - 4.234 / 4.695
     - 0.253 each / 0.280 each
     - 0.089 / 0.098
     - 5.243 / 5.814
   * - ``power_one_lane``
     - 4.293 / 4.761
     - 15.341, 3 x 0.252 / 17.045, 3 x 0.279
     - 4.354 / 4.838
     - 20.389 / 22.644
   * - ``workload``
     - 4.599 / 5.087
     - 14.36 to 14.47 / 15.95 to 16.08
     - 1.448 / 1.608
     - 62.346 / 69.253

With the lanes disabled the idle power divides as follows (mW, 120 / 133
MHz). It is switching power, in proportion to the clock, and leakage is
0.4% of it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Top
     - Four lanes
     - Share at 120 MHz
   * - clock tree up to the gates
     - 2.213 / 2.453
     - 0
     - 42.2%
   * - clock-gate cells
     - 0.158 / 0.175
     - 0
     - 3.0%
   * - ungated registers
     - 1.427 / 1.582
     - 0
     - 27.2%
   * - gated registers
     - 0.169 / 0.188
     - 0.624 / 0.693
     - 15.1%
   * - logic
     - 0.176 / 0.196
     - 0.368 / 0.409
     - 10.4%
   * - SRAM standby (log banks' clocks)
     - 0.085 / 0.094
     - 0
     - 1.6%
   * - leakage, tree below the gates
     - 0.006 / 0.006
     - 0.017 / 0.017
     - 0.4%

Each clocked sink of the top costs about 6 uW of tree at 120 MHz (2.16 mW
over 359 ``clk_core`` sinks) and an ungated register's clock pin about
5.2 uW more, while a leaf gate's cell costs 1.8 uW.

The top by unit
---------------

``power_all_disabled`` at 120 MHz in mW, with the unit's total at 133 MHz
last. Registers are counted with the ungated ones in parentheses. The tree
below the gates (0.001 mW, the timestamp's high half) and leakage (0.005 mW)
are in the totals only.

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 8 7 8 7 7 7 8 8

   * - Unit
     - Registers
     - Tree own
     - Tree shared
     - Gates
     - Ungated
     - Gated
     - Logic
     - SRAM
     - Total
     - At 133
   * - ``u_event_log``
     - 1722 (68)
     - 0.141
     - 0.488
     - 0.061
     - 0.349
     - 0.155
     - 0.027
     - 0
     - 1.223
     - 1.359
   * - ``u_loader``
     - 318 (41)
     - 0.028
     - 0.244
     - 0.016
     - 0.211
     - 0
     - 0
     - 0
     - 0.498
     - 0.554
   * - ``u_mbist``
     - 60 (50)
     - 0.037
     - 0.191
     - 0.002
     - 0.256
     - 0
     - 0
     - 0
     - 0.487
     - 0.541
   * - ``u_snapshot``
     - 643 (19)
     - 0.073
     - 0.183
     - 0.045
     - 0.097
     - 0.010
     - 0.001
     - 0
     - 0.410
     - 0.455
   * - spare cells
     - 27 (27)
     - 0.041
     - 0.206
     - 0
     - 0.139
     - 0
     - 0
     - 0
     - 0.386
     - 0.429
   * - ``gen_master[0..3].u_master``
     - 332 (24)
     - 0.015
     - 0.166
     - 0.014
     - 0.123
     - 0
     - 0
     - 0
     - 0.319
     - 0.355
   * - ``u_reg_file``
     - 79 (15)
     - 0.017
     - 0.061
     - 0.005
     - 0.077
     - 0
     - 0
     - 0
     - 0.160
     - 0.178
   * - rest, no unit
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.128
     - 0
     - 0.128
     - 0.142
   * - ``u_gate_control``
     - 8 (8)
     - 0.003
     - 0.067
     - 0
     - 0.041
     - 0
     - 0
     - 0
     - 0.111
     - 0.123
   * - ``u_timestamp``
     - 48 (6)
     - 0.005
     - 0.042
     - 0.002
     - 0.051
     - 0.004
     - 0.005
     - 0
     - 0.110
     - 0.123
   * - ``u_reg_bridge``
     - 87 (8)
     - 0
     - 0.050
     - 0.004
     - 0.041
     - 0
     - 0
     - 0
     - 0.095
     - 0.106
   * - ``u_reg_port``
     - 91 (12)
     - 0.029
     - 0.013
     - 0.001
     - 0.026
     - 0
     - 0
     - 0
     - 0.070
     - 0.070
   * - ``u_log_bank0``, ``u_log_bank1``
     - 0
     - 0.010
     - 0.027
     - 0
     - 0
     - 0
     - 0
     - 0.085
     - 0.122
     - 0.136
   * - ``u_lane_gate0..3``
     - 0
     - 0.058
     - 0.003
     - 0.007
     - 0
     - 0
     - 0
     - 0
     - 0.068
     - 0.075
   * - reset synchronizers
     - 4 (4)
     - 0
     - 0.016
     - 0
     - 0.015
     - 0
     - 0
     - 0
     - 0.031
     - 0.034
   * - rest, several units
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.015
     - 0
     - 0.015
     - 0.016
   * - total
     - 3419 (282)
     - 0.456
     - 1.757
     - 0.158
     - 1.427
     - 0.169
     - 0.176
     - 0.085
     - 4.234
     - 4.695

The rest with no unit is the 260 input buffers between the front-end ports
and the lanes' ``rx_data`` and ``rx_valid`` pins, which switch with the
front end's data. The rest that reaches several units is the reset, scan
enable and tie networks (1,662 cells, leakage and 0.015 mW). The gated
registers that draw power are those whose data inputs see the counting
timestamp while their clock is stopped. In each of the 16 event queue
entries the time field's lowest bit draws 4.8 uW and each bit above it half
as much, about 9.7 uW an entry, and the snapshot bank's time capture draws
9.8 uW.

The lanes by unit
-----------------

Lane 0 in mW, 120 / 133 MHz. In ``power_one_lane`` lane 0 compares, and in
``workload`` every lane hunts.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Unit
     - ``power_all_disabled``
     - ``power_one_lane``
     - ``workload``
   * - ``u_search``
     - 0.001 / 0.001
     - 0.422 / 0.469
     - 8.624 / 9.588
   * - ``u_compare``
     - 0.001 / 0.001
     - 4.650 / 5.166
     - 0.366 / 0.406
   * - ``u_bank_even``, ``u_bank_odd``
     - 0.001 / 0.001
     - 4.341 / 4.823
     - 0.394 / 0.438
   * - ``u_rotator``
     - 0 / 0
     - 1.664 / 1.848
     - 1.687 / 1.875
   * - ``u_pattern``
     - 0 / 0
     - 1.204 / 1.338
     - 0.587 / 0.652
   * - ``u_pointer``
     - 0 / 0
     - 1.004 / 1.115
     - 1.009 / 1.121
   * - ``u_port``
     - 0.249 / 0.276
     - 0.931 / 1.034
     - 0.944 / 1.048
   * - ``u_control``
     - 0 / 0
     - 0.377 / 0.419
     - 0.120 / 0.133
   * - spare cells
     - 0 / 0
     - 0.356 / 0.395
     - 0.356 / 0.395
   * - ``u_registers``, ``u_bist``
     - 0 / 0
     - 0.299 / 0.332
     - 0.277 / 0.307
   * - rest, several units
     - 0 / 0
     - 0.094 / 0.104
     - 0.104 / 0.116
   * - total
     - 0.253 / 0.280
     - 15.341 / 17.045
     - 14.466 / 16.079

A stopped lane draws only in ``u_port``: the front end's data reaches the
data inputs of its 64 port registers (0.156 mW, clock stopped) and its input
buffers (0.092 mW). With the top's input buffers this makes 1.12 mW at
120 MHz that no gate of the top can save.

Reading for release 3.0
-----------------------

The top must lose 1.29 mW at 120 MHz and 1.43 mW at 133 MHz (31% of its own
standard-cell power). A coarse gate saves at least its group's own tree,
leaf gates, ungated registers and logic, and at most that plus the group's
share of the shared tree, which depends on the tree the builder makes
afterwards. The gated registers' timestamp toggles stay either way.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - 120 MHz (mW)
     - 133 MHz (mW)
   * - coarse gate ahead of the log (``u_event_log``)
     - 0.578 to 1.066
     - 0.642 to 1.185
   * - the log banks' clocks behind it
     - 0.122 (SRAM standby 0.085)
     - 0.136
   * - coarse gate ahead of the snapshot bank
     - 0.216 to 0.399
     - 0.240 to 0.444
   * - coarse gate ahead of the loader
     - 0.254 to 0.498
     - 0.283 to 0.553
   * - coarse gate ahead of memory BIST
     - 0.295 to 0.487
     - 0.328 to 0.541
   * - coarse gates ahead of the four bus masters
     - 0.153 to 0.319
     - 0.170 to 0.355
   * - the five groups together
     - 1.496 to 2.769
     - 1.663 to 3.078
   * - enables for the register file's ungated registers
     - at most 0.160 (registers 0.077)
     - at most 0.178
   * - the lane gates' trunks
     - 0.068 (trunk buffers 0.058)
     - 0.075

Each coarse gate runs every cycle with its enable registers, about 2 uW for
the cell and 11 uW for each ungated register with its share of the tree, so
eight gates with two enable registers each cost about 0.2 mW. The five
groups' lower bound less that is about 1.30 mW at 120 MHz and 1.44 mW at
133 MHz, which is the target, so the measure depends on the shared tree
shrinking with its sinks (359 on ``clk_core``, of which the five groups
hold 279). The register file's enables are worth at most 3% of the idle
power and the lane gates' trunks 1.3%. The memory BIST's ``mbist_en``
synchronizer (two registers, 0.02 mW with its tree) stays on the ungated
clock.

Outside the listed measures the breakdown shows the spare flops at
0.386 / 0.429 mW, each on the core clock's tree as the spare-cell plan
requires, the timestamp's toggles at closed queue entries at 0.165 /
0.183 mW, and the units that keep running (gate control, the register
bridge and port, the reset synchronizers and the timestamp) at 0.42 /
0.46 mW.

Estimated parasitics
--------------------

A trial is judged on estimated parasitics. With ``BREAKDOWN_TOP_DB`` set to
release 2.1's final top database, the target estimates the top's parasitics
from its placement with the platform's wire values and reads its netlist
from the same database, with release 2.1's lane parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``power_all_disabled``, 120 MHz
     - Extracted
     - Estimated
     - Difference
   * - total
     - 5.243
     - 5.113
     - -2.5%
   * - top
     - 4.234
     - 4.104
     - -3.1%
   * - top's tree up to the gates
     - 2.213
     - 2.075
     - -6.2%

Units differ by +7% (the top's input buffers) to -11% (lane gate 0's
trunk). At 133 MHz the total
reads 5.670 mW against 5.814. A trial read on estimates should therefore
beat the target by about 3% of the top's power.

Fault cases
-----------

``make power-breakdown-faults`` cuts the disabled run's activity to half its
length and edits its report (``checks/power_breakdown_fault.py``). Each case
failed as it must::

  power-breakdown-faults: truncated: breakdown: FAIL fault_truncated: activity ends at 4812.885 ns, the window at 25215.0 ns (.../faults/truncated/activity.vcd)
  power-breakdown-faults: no_part: breakdown: FAIL no_part: top: no column ungated
  power-breakdown-faults: zero_part: breakdown: FAIL zero_part: the levels' sum against the tool's total: 3.486228 mW against 5.243233 mW, 33.51% off (at most 0.5%)
  power-breakdown-faults: no_lane2: breakdown: FAIL no_lane2: no table of u_lane2

The cases are the activity file cut short, the top's column of ungated
registers left out, the top's shared tree left out of its table and totals,
and lane 2's table left out.

Not checked
-----------

- A coarse gate's saving itself. The bounds above rest on sink counts, not
  on the tree that the builder makes after the change. The placed trial
  with its tree decides.
- A trial of the gated RTL. The estimated path ran on release 2.1's own
  final database, since no trial exists yet.
- Glitch power. The netlist simulations carry no delays, so logic power is
  a lower bound.
- Any corner other than the typical one. Power rests on the SRAM's typical
  Liberty and is an estimate.
- The attribution of port and lane-pin drivers to the registers that drive
  them, which goes beyond the first-register rule. It covers 839 cells.
