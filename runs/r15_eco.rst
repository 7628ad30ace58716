r15: release 1.1, the L_LOSSES ECO on the routed lane
=====================================================

Release 1.1 adds L_LOSSES to each lane (the interface document's lane
registers, and the specification's section Release 1.1: count of losses of
lock). The released lane's final database of run r12 (rebuilt by release
1.0, run r14) is the start. ``make eco-sources ed_lane_eco-gds`` applies the
RTL and testbench patches to a copy of the sources, synthesizes the patched
lane, takes the counter's cells from that netlist (``eco/patch_cells.py``)
and runs the ECO script (``eco/ed_lane.tcl``) on the routed database. The
ECO with its synthesis, GDS and views takes about 20 seconds at 8 threads.
The figures below come from a build of the ECO whose final DEF and GDS have
the same checksums as those of the fresh clone of commit fe74535 that
release 1.1 (run r16) signed off.

Derivation of the cells
-----------------------

Sign-off counts 14,013 cells in the synthesis of the patched lane and 13,879
in that of the released lane, 134 more, which is the estimate of the change.
The ECO configuration's goal is twice that, 268 cells added.

The new registers' fan-in cones in the patched synthesis, cut at released
registers and ports, hold 93 cells (``build/ed_lane_eco/reports/patch_cells.txt``)::

  patch_cells: 17 new registers, 93 cells, 22 cut nets
      17 sg13g2_dfrbpq_1 (made scan flops, sg13g2_sdfrbpq_1)
       1 sg13g2_slgcp_1   the counter's clock gate
      15 sg13g2_a21oi_1, 11 sg13g2_inv_1, 10 sg13g2_nand2_1, 7 sg13g2_nor2_1,
       7 sg13g2_nor2b_1, 7 sg13g2_o21ai_1, 6 sg13g2_xor2_1, 3 sg13g2_and2_1,
       1 each of sg13g2_a221oi_1, buf_2, nand2_2, nand2b_1, nand3_1,
       nand3b_1, nand4_1, nor2_2, nor3_1

The 22 cut nets are the clock, test mode and reset, the event registers
(``event_valid``, ``event_code[1:0]``), the register block's run and
acknowledge registers, and the register port's request, write, address bits
2 to 11 and write data bits 0 and 2. The released read multiplexer reads 0
at 0x060, so the read item is drawn by hand (the specification's section on
the cells of the change). The script then reports, at each step::

  eco: 114 cells of the counter          93 synthesized cells and 21 taps
  eco: delayed clear clocked from clknet_leaf_21_clk, 5 sinks
  eco: 137 cells with the read item      23 read cells and one more tap
  eco: 17 scan flops ahead of u_compare.words_captured\[10\]$_DFF_PN0_, scan data from net180
  eco: 141 cells after the repair
  eco: 17 released pins on other nets (17 expected)
  eco: 0 start cells moved, 177 nets routed again
  eco: no router marker, antenna violation or wiring fault
  timing: slow setup 0.82, slow hold 0.26, fast setup 2.09, fast hold 0.09

The script's timing is on its own extraction with sign-off's capacitance
scaling; sign-off's extraction reads the fast hold at +0.111 ns (below).

The 141 added cells (``build/ed_lane_eco/reports/eco_cells.txt``), by kind:

=================================================  =====
Cells                                              Count
=================================================  =====
counter: scan flip-flops (16 count bits, delayed    17
clear)
counter: clock gate                                 1
counter: synthesized logic left after the repair    62
taps on released nets (``sg13g2_buf_1``)            22
read item                                           23
clock buffers under the counter's gate              2
added by the repair (7 remap, 5 fanout, 2 slew)     14
total                                               141
=================================================  =====

The repair rebuilt cones of the counter's logic, removing 13 of its 75
synthesized gates and buffers, and added 14 cells. Sign-off's frozen check
reads 141 cells added, 0 removed, 0 resized, 0 moved, and 215 nets
rerouted. The script counts 177 nets whose wires it removed before the
incremental route; the difference between the two counts was not traced.

Layout
------

The new cells lie beside the register block and its read multiplexer in the
north-east of the lane, under the odd pattern bank; the taps lie at their
drivers across the lane. ``make eco-picture`` draws the lane with the ECO's
cells highlighted (``r15_lane_eco.png``).

.. image:: r15_lane_eco.png
   :width: 480

Clock of the delayed clear
--------------------------

The first layout of this ECO clocked all new flip-flops from the net that
feeds the register block's clock gates, where the new gate also hangs. The
16 count flops then clock behind the new gate and its two buffers, but the
delayed clear, which has no gate, clocked straight from that net. Its input
comes from the register port, which makes it a port register, and sign-off
read it as the lane's worst one::

  port_skew/func/slow_1p08V_125C/clk  0.43141 ns (at most 0.5),
    u_registers.clear_delayed$_DFF_PN0_/CLK at 0.8725, mean 1.304

against 0.092 ns in release 1.0, and flat timing read 0.432 ns at
``u_lane3``. The script now clocks it from the clock-tree leaf of the
acknowledge flop beside it (``clknet_leaf_21_clk``, then five sinks, under
the fanout limit of 8, which the script checks). The same sign-off
(``--only slack,electrical,clocks``) then read 0.103 ns at a count flop,
setup +0.800 ns and hold +0.111 ns.

Timing before and after
-----------------------

Sign-off figures of each level, release 1.0 against release 1.1 (worst of
the func, mbist and shift modes; hold the worst of the slow and fast
corners):

=================================  ==============  ==============
Figure                             release 1.0     release 1.1
=================================  ==============  ==============
lane setup, slow (ns)              +0.807          +0.800
lane hold (ns)                     +0.111          +0.111
lane port skew, slow (ns)          0.092           0.103
lane timed endpoints               17,077          17,233
lane cell area (um2)               280,076         282,362
lane power at full load (mW)       13.91           13.93
top setup, slow (ns)               +0.315          +0.315
top hold (ns)                      +0.052          +0.052
flat setup, every mode (ns)        +0.315          +0.272
flat hold, every mode (ns)         +0.052          +0.052
flat port skew, slow (ns)          0.234           0.197
=================================  ==============  ==============

The lane's worst setup path is a released one (``rst_n`` to the cycle
count's clock gate), 7 ps slower for the small load of the reset tap. The
lane's worst hold is the BIST address into the odd bank, as released. The
top's own sign-off reads the released figures, since it times the lanes by
their views. Flat timing reads the top with its lanes across their edges:
its worst setup path is now ``u_lane3``'s ``event_valid`` into the top's
event queue::

  setup path 0.272 ns u_lane3/u_control.event_valid$_DFF_PN0_/Q -> u_event_log.gen_queue[3].u_queue.valid$_DFF_PP0_/D
  setup path 0.315 ns u_event_log.captured[21]$_DFF_P_/Q -> u_reg_file.access_rdata[21]$_DFF_PP0_/D

The same path read +0.329 ns in release 1.0's flat timing (run r16, make
signoff's check of release 1.0); the tap buffer on ``event_valid`` inside
the lane is the one new load on that register's output. The worst port
skew of release 1.1, 0.197 ns at the slow corner, is a lane's ``slip``
register against the top's own mean; release 1.0 read 0.234 ns at a lane's
read-data register (``u_lane2/u_registers.lreg_rdata[14]``). Why that
register no longer leads was not traced.

Frozen figures
--------------

The lane's ECO configuration starts from the released lane's final DEF and
keeps ports, pin shapes, pin order, outline and placement: all five read 0
changes. The top's ECO configuration starts from the released top's final
netlist, since sign-off does not accept a start that equals the final
layout, and keeps ports, netlist, clock tree and logic: each of the four reads 0 changes, with 0 cells added, removed or resized. Its
goals of no cell added, removed or resized are met.

What was not checked here
-------------------------

- The new paths' own worst slack was not reported apart; the lane's worst
  paths at every corner stay released ones.
- Bits 10 to 15 of the count and its saturation are reached by the proof
  of the counter alone (``make eco-proof``), not by a simulation.
