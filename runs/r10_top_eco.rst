r10: repair on the routed top
=============================

The clean build of run r09 failed sign-off setup at slow_1p08V_125C by
0.464 ns at one endpoint, the log read from bank 0's capture registers
(fixed at the bank's pins in the north-west corner) to the register file in
the middle of the strip, about 1.5 mm away. The flow's last repair was on
global routes, and its final timing is on nominal extracted wires, where this
path read about +0.2 ns. Sign-off extracts the same wires and times the slow
corner with 1.12 times their capacitance. The path's long wires are driven by
cells of the smallest size with slews of 0.9 to 1.8 ns, so the extra 12%
cost it about 0.7 ns::

  3.093 v u_event_log.captured[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  3.878 v load_slew1373/X (sg13g2_buf_1)     170.8 fF, slew 0.883
  4.982 v rebuffer3581/X (sg13g2_buf_1)      202.3 fF, slew 1.046
  7.086 v _09186_/Y (sg13g2_nand3_1)         132.8 fF, slew 1.801
  8.523 ^ _09187_/Y (sg13g2_a21oi_1)          60.6 fF, slew 1.098
 10.466 v u_reg_file.access_rdata[18]$_DFF_PP0_/D, slack -0.464 (VIOLATED)

An earlier build at another thread count read +0.31 ns on the same path, so
every read of the log banks runs with little margin.

Fix
---

A new stage, ``11_eco`` (``make LEVEL-eco``), runs on the routed database of
both levels, ahead of the final stage, which is now ``12_final``. It extracts
the routed wires with the platform's rules and reads the result at each
corner with the capacitance scaled as sign-off scales it: 1.12 at the slow
corner and 0.88 at the fast one. Because the repair sees sign-off's wires,
its setup margin (0.15 ns) covers only the nets that it routes again, and
its hold margin is 0.05 ns. Setup is repaired first, then hold at both
corners. Only new and resized cells are legalized, with every other cell
locked. The wires of every net whose pins changed or moved are removed, and
the incremental global route and the detailed route (8 threads) wire them
again. The stage then extracts once more, reports timing at the scaled
capacitance, and fails on a router marker, an antenna violation or a wiring
fault, as the route stage does.

On the routed database of run r09, the stage resized six cells on the two
failing read paths and added 34 hold buffers::

  eco: before repair, slow max -0.45, slow min 0.23, fast max 2.01, fast min 0.08
  eco: 42 new or resized cells
  eco: 84 nets routed again
  timing: slow setup 0.24, slow hold 0.30, fast setup 2.01, fast hold 0.10
  eco: no router marker, antenna violation or wiring fault

The path's first buffers became ``sg13g2_buf_2`` and ``_09187_`` became
``sg13g2_a21oi_2``. Sign-off on that layout (slack, electrical, routing and
antenna only) reads the worst read path at +0.236 ns::

  9.788 v u_reg_file.access_rdata[23]$_DFF_PP0_/D, slack 0.2360 (MET)

Clean build
-----------

A clean checkout of this commit was built with ``make ed_lane-final
ed_lane-gds ed_lane-views THREADS=8`` and ``make bungay_ed-final
bungay_ed-gds THREADS=8`` (about a minute). At the lane the stage only added
hold buffers (fast hold from +0.02 to +0.10 ns at sign-off's scale), which
changed the lane's views and so the top's whole build. The top's route then
read +0.20 ns before repair, above zero but not above the margin, and the
stage repaired hold alone (36 cells, fast hold from +0.08 to +0.10 ns).
``signoff run signoff/bungay_ed.toml -j 8 --only
slack,electrical,routing,antenna`` on that build::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   28 of 28 items passed
  FAIL  slack        66 of 68 items passed
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
          fail pending/setup/mbist/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
  PASS  routing      6 of 6 items passed
  figures: setup_slack_ns=0.25126 hold_slack_ns=0.10018

Slack fails only because its two pending rows for this setup miss are still
listed: every setup and hold item is met. They come out of ``signoff/pending``
with the next full run.

=============================  ==============  ==============  ==============
Sign-off, func                 r09 (clean)     r09 with repair r10 (clean)
=============================  ==============  ==============  ==============
setup, slow (ns)               -0.464          +0.236          +0.251
hold, slow (ns)                +0.282          +0.300          +0.257
hold, fast (ns)                +0.096          +0.106          +0.100
setup at access_rdata[18] (ns) -0.464          above +0.236    +0.301
cell area (um2)                324,139         324,404         324,823
=============================  ==============  ==============  ==============

The middle column is a trial: the stage run on a copy of run r09's build
folder, with the lane left as it was. The other modes are within a
picosecond of func, or better.

Not checked here: the full sign-off (DRC, LVS, power and drop, structure,
equivalence and the rest) of either build, the lane's own sign-off after its
repair, flat timing across the lanes, and the stage's antenna and marker
checks on a fault case. The repair's warning that four inputs of log bank 1
could pass the slew it aims at (0.42 against 0.357 ns) stands; sign-off's
electrical check passes them.
