r13: power of each level at full load
=====================================

In the build of run r11 the lane's sign-off run read 8.10 mW, while the
top's sign-off counted each lane at 14.3 mW (``macro_mw.ed_lane``), the
share of an earlier flat full-load figure of 61.2 mW less 4.0 mW for the
top's own logic. Four lanes at 8.10 mW and the top's own 4.0 mW make
36.4 mW, not 61.2. The lane's static drop in the README (0.058% on VDD,
0.036% on VSS) comes from the same 8.10 mW run and was called a full-load
figure.

Cause
-----

Sign-off takes the lane's power from the testbench run ``workload`` with
the lane's activity at ``dut.u_lane0``. The lane's configuration gives no
window, so the activity is counted over the whole run, 0 to 147,418 ns.
Only 64,878 to 139,874 ns of it is full load (the window that the run prints
as ``power_from_ns`` and ``power_to_ns``). Before it come the resets and
the load of the 8,192-bit pattern over the register port, with the lanes'
clocks running and no search yet, and after it the lanes are stopped and the
log is drained. The flat check of the project counts the window alone. Run on the same layout with
that window (``[power] from_ns = "power_from_ns"``, ``to_ns =
"power_to_ns"``), the lane's sign-off reads 13.96 mW::

  ed_lane, whole run:  power_mw 8.100, workload_ns 147418, workload_energy_nj 1194.1
  ed_lane, window:     power_mw 13.960, workload_ns 74996, workload_energy_nj 1047.0
          note: activity is counted from 64878 to 139874 ns of the run's 147418

The 72,422 ns outside the window hold 147.1 nJ, an average of 2.03 mW, and
51% of 13.96 mW plus 49% of 2.03 mW is the 8.10 mW of the whole run. The
window explains 5.86 of the 5.94 mW between the lane's run and the flat
figure of ``u_lane0``. The remaining 0.08 mW (0.6%) comes from how each
run sees the lane. Sign-off extracts 137.2 pF of wire on the lane's nets
where the flow's ``final.spef`` holds 141.5 pF, drives the lane's ports from
``sg13g2_buf_4`` with 10 fF loads instead of the top's cells, and ends its
window one cycle earlier (139,874 against 139,882 ns). Both runs take the typical corner
with the same Liberty, and both annotate every pin (291,692 flat, none
left in sign-off's ``unannotated.txt``). ``u_lane0``, the instance that
sign-off takes, is the largest lane. Lane 2 is 0.8% lower because it read
its banks 2,145 times in the window against 2,165.

The 14.3 mW dates from run r06. The build of run r11 reads 59.91 mW flat
and 3.86 mW for the top's own logic, so 14.3 mW is 1.8% above its largest
lane.

Fix
---

``make power`` now writes ``build/power/RUN/hierarchy.txt`` for the runs
``workload``, ``power_all_disabled`` and ``power_one_lane``.
``checks/power.tcl`` writes each leaf instance's power with its level
(``u_lane0`` to ``u_lane3`` or the top) and part: SRAM, clock tree (every
output on a clock network, as report_power counts its clock group) or
standard cells. ``checks/power_hierarchy.tcl`` adds them up. The report
begins with the checksum of each view that the run read (both netlists,
both parasitics and the activity) and fails on a missing row, a number that
does not parse, a stale checksum, or parts that miss their level's total or
report_power's groups by more than 0.5%. The summary gives each run's
lanes and the largest lane at full load::

  workload: lanes 14.0426, 14.0358, 13.9347, 14.0384 mW, the top's own 3.8625 mW (clock tree 1.9557, log SRAMs 0.0944)
  workload: largest lane u_lane0 14.0426 mW (standard cells 11.2572, clock tree 2.4457, SRAMs 0.3397)

``make power-checks`` passed in 17 minutes on the netlists and parasitics
of the run r11 build, with the same figures as run r11 for every run. Full
load by hierarchy (typical corner, 64,878 to 139,882 ns):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14

   * - Level
     - Standard cells (mW)
     - Clock tree (mW)
     - SRAMs (mW)
     - Total (mW)
   * - ``u_lane0``
     - 11.257
     - 2.446
     - 0.340
     - 14.043
   * - ``u_lane1``
     - 11.250
     - 2.446
     - 0.340
     - 14.036
   * - ``u_lane2``
     - 11.168
     - 2.432
     - 0.335
     - 13.935
   * - ``u_lane3``
     - 11.253
     - 2.446
     - 0.340
     - 14.038
   * - top's own
     - 1.812
     - 1.956
     - 0.094
     - 3.863
   * - total
     - 46.741
     - 11.725
     - 1.448
     - 59.914

The lane's clock tree is its buffers and clock gates. The net from the
top's lane gate to the lane's first buffer is driven by the top, so it
counts with the top's clock tree. With all lanes disabled each lane draws
0.25 mW (3.61 mW for the top's own logic), and in ``power_one_lane`` the
comparing lane draws 14.57 mW, of which 4.26 mW is its SRAMs.

Static drop at full load
------------------------

Both levels were run again through sign-off's power and IR checks alone
(``--only power,ir``), from copies of their configurations with the window
above. The top counted each lane at 14.04 mW, its largest lane at full
load::

  ed_lane    drop/VDD 0.104 %, 1.248 mV    drop/VSS 0.060 %, 0.718 mV    power_mw 13.960
  bungay_ed  drop/VDD 0.51583 %, 6.19 mV   drop/VSS 0.4745 %, 5.69 mV    power_mw 59.985

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Whole run (run r11 build)
     - Full-load window
     - Limit
   * - lane power
     - 8.10 mW
     - 13.96 mW
     -
   * - lane drop, VDD and VSS
     - 0.058%, 0.036%
     - 0.104%, 0.060%
     - 0.5%
   * - top power, lanes counted
     - 61.00 mW, 14.3 mW a lane
     - 59.98 mW, 14.04 mW a lane
     -
   * - top drop, VDD and VSS
     - 0.525%, 0.483%
     - 0.516%, 0.475%
     - 1.1%
   * - sum at 1.25 times, VDD and VSS
     - 0.73%, 0.65%
     - 0.77%, 0.67%
     - 2%

The lane's drop rose by 1.79 times on VDD and 1.65 times on VSS for 1.72
times the power, because the search draws its current in the datapath band,
so scaling the whole-run figure would have read 0.100% on VDD. Without
``macro_mw`` the top counts each lane with its own sign-off run, and only
with a full one. With a run of two checks in ``build/signoff/ed_lane`` the
lanes drew nothing (3.82 mW, 0.03% drop). With the full run of the r11
build each lane counted 8.10 mW (36.22 mW, drops of 0.300% and 0.276%).

Both sign-off configurations now take that window, and
``macro_mw.ed_lane`` is taken out, so each lane counts at the power of its
own full sign-off run over the window, 0.6% below the largest lane of the
flat check on the run r11 build. The sign-off runs of the new outline give
the final figures.

Fault cases
-----------

``make power-fault-hierarchy`` runs on the workload's report and instance
table, and each case failed as it must::

  power-fault-hierarchy: power: FAIL hierarchy: no row u_lane2
  power-fault-hierarchy: power: FAIL hierarchy: cannot parse 'n.a.' as cells_mw of u_lane1
  power-fault-hierarchy: power: FAIL hierarchy: stale: build/ed_lane/final.v has md5 ce13764d29e0f14574607d3cdcdde966, the report 00000000000000000000000000000000
  power-fault-hierarchy: power: FAIL workload: clock_mw against the design's: parts add up to 9.278872 mW, 20.86% off the total 11.724600 mW (at most 0.5%)

The cases take out lane 2's row, write ``n.a.`` for lane 1's standard
cells, zero the lane netlist's checksum, and leave lane 1's clock tree out
of the instance table. An instance whose power reads ``NaN``, which Tcl
would take as a number, also fails.

Not checked
-----------

- A full sign-off of either level with the window. The lane's and the
  top's figures above come from their power and IR checks alone.
- Glitch power, which neither the flat check nor sign-off counts.
- Four lanes comparing at once. A comparing lane draws 14.57 mW against
  14.04 mW hunting, because it reads a bank word each cycle, so that case
  would be about 2 mW above full load as the specification defines it.
- The flat check at any corner other than the typical one, and with
  sign-off's extraction. Power and drop rest on the SRAM's typical Liberty
  and are estimates.
