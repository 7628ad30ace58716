r22: sign-off of release 2.0 with the tree stage of run r21
==========================================================

A fresh clone of commit 702ae81 into an empty build folder ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff`` (the flow at its default of
eight threads). The lane came out with the same final DEF as in run r20
(md5 642c6a23) and the top with the DEF of run r21's kept build (md5
5f700c6b). The lane's netlist, views and sign-off inputs are those of
run r20; the top's layout is new from the clock tree on.

Sign-off
--------

=================  ================================================================  =====
Configuration      Verdict                                                           Time
=================  ================================================================  =====
``ed_lane``        SIGNOFF PASS, 29 checks (record written)                          444 s
``bungay_ed``      SIGNOFF PASS, 30 checks (record written)                          581 s
``ed_lane_133``    SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim  430 s
``bungay_ed_133``  SIGNOFF OPEN, 25 passed; open: the same and levels                492 s
=================  ================================================================  =====

Each 133 MHz configuration is open on the rows of ``tb/pending`` alone (the
locked log test's R7 check of the gap between two snapshots, and the checks
that need that run to pass); ``levels`` of ``bungay_ed_133`` follows the
lane's 133 MHz report. The script's verdict::

  signoff: OPEN (ed_lane_133 bungay_ed_133 open on the rows of tb/pending; every other step passed)

Figures
-------

====================================  ============================  ===============
Figure                                120 MHz                       133 MHz
====================================  ============================  ===============
lane setup / hold (ns)                +0.965 / +0.110               +0.157 / +0.110
top setup / hold (ns)                 +0.890 / +0.051               +0.082 / +0.051
flat setup / hold (ns)                +0.890 / +0.051               +0.082 / +0.051
port skew, lane / top / flat (ns)     0.047 / 0.097 / 0.127 (both)
lane power at full load (sign-off)    14.39 mW                      15.98 mW
top power at full load (sign-off)     62.11 mW                      68.98 mW
static drop at full load, lane / top  0.099% / 0.506%               0.110% / 0.562%
top cell area                         334,657 um2 (54.7%)           the same layout
====================================  ============================  ===============

Against run r20 the top has 0.021 ns less setup slack at both clocks
(+0.890 and +0.082 ns against +0.911 and +0.103 ns), the same hold slack,
0.009 ns less flat port skew, and 1,662 um2 more cells (0.3 points of
utilization), from the tree cells that the 400 um rule adds and the repair
that followed.

Flat arrivals of ``clk_core`` (``make flat-timing``), mean over each group
of registers:

==================  ==========  ===========
Registers           slow (ns)   fast (ns)
==================  ==========  ===========
top's own           2.659       1.136
u_lane0             2.606       1.132
u_lane1             2.648       1.136
u_lane2             2.609       1.104
u_lane3             2.607       1.102
==================  ==========  ===========

``signoff run --release`` in the same clone, the lanes first:

=================  =======================================================
Configuration      Verdict
=================  =======================================================
``ed_lane``        SIGNOFF PASS, 30 checks (record compared)
``bungay_ed``      SIGNOFF PASS, 31 checks (record compared)
``ed_lane_133``    SIGNOFF FAIL: bench, coverage, mutants, gatesim
``bungay_ed_133``  SIGNOFF FAIL: bench, coverage, mutants, gatesim, levels
=================  =======================================================

At a release an open item fails, so the 133 MHz configurations fail on their
open rows and on nothing else. ``make handoff`` then handed over the views
once, the constraints of each grade and mode and both grades' reports (88
files in its manifest). Its static drop at 1.25 times full load, the sum of
both levels' drops on each rail::

  120: summary: IR within: VDD 0.7569%, VSS 0.6792% of 2% at 1.25 x full load
  133: summary: IR within: VDD 0.8408%, VSS 0.7547% of 2% at 1.25 x full load

Project checks
--------------

Every check of ``make signoff`` passed at both grades: flat timing in every
mode and corner (140 and 121 s), the spare-cell checks and their fault
cases, the pin table's fault case, power of the three workloads with the
ratios, clock gates, SRAM enables and reads with their fault cases (1,031
and 1,030 s), the floorplan checks of both final layouts, the TopMetal2 rule
and the scan, reset and memory BIST simulations of the final netlists.

=======================================  =============  =============
Project figure                           120 MHz        133 MHz
=======================================  =============  =============
power at full load, estimate (typical)   62.34 mW       69.25 mW
all lanes disabled, share of cell power  8.46%          8.45%
one lane comparing, share of cell power  26.33%         26.32%
flip-flops behind clock gates            97.70%         97.70%
memory BIST, cycles to ``mbist_done``    5,152          5,152
=======================================  =============  =============

The snapshot gap of the locked log test
---------------------------------------

The gap behind the open rows was measured on the RTL with a monitor of the
register port, bound beside the locked testbench in a simulation of
``+test=log +seed=7`` at each period (the four-state simulator, the kit's cell and SRAM
models, ``+period_ns=7.5`` and ``8.333``). The monitor is not part of the
project; it is these lines::

  module gap_mon;
    real t_req, t_snap; int n; real busy;
    initial begin n = 0; busy = 0; t_snap = 0; end
    always @(posedge bungay_ed_tb.reg_req) t_req = $realtime;
    always @(negedge bungay_ed_tb.clk_reg) if (bungay_ed_tb.reg_ack === 1'b1) begin
      n++; busy += $realtime - t_req;
      if (bungay_ed_tb.reg_write && bungay_ed_tb.reg_addr == 32'h14 && bungay_ed_tb.reg_wdata == 1) begin
        $display("snapshot acked at %0.1f ns: %0d transfers, %0.1f ns in them, %0.1f ns since the last",
                 $realtime, n, busy, $realtime - t_snap);
        n = 0; busy = 0; t_snap = $realtime;
      end
    end
  endmodule

================================  =============  =============
Between the two R7 snapshots      7.5 ns         8.333 ns
================================  =============  =============
register transfers                81             81
time in transfers                 13.15 us       14.01 us
mean transfer                     162 ns         173 ns
gap, snapshot to snapshot         19.32 us       20.60 us
gap in ``clk_core`` cycles        2,576          about 2,472
================================  =============  =============

At 7.5 ns the testbench reported the gap as 2,576 cycles against its bound of
2,500; at 8.333 ns the run passes. The gap holds the test's wait of 500
cycles, the host's idle cycles between transfers (2.4 us) and the
transfers, whose time is set by the register clock and the four synchronizer
crossings of each transfer. Under the bound at 7.5 ns it would need 7 ns
less a transfer on average, about one ``clk_core`` cycle of the crossing's
core side, which would move ``reg_ack`` a register-clock cycle earlier in
part of the transfers. The plan holds release 1.1's function and calls a
change of a cycle seen at the ports wrong, so none was tried. Earlier
records gave the gap at 8.333 ns as 2,318 cycles, which took the 19.3 us of
7.5 ns at the slower clock; measured, it is about 2,472.

Not covered: the kit's extra DRC rules and metal density at the top, as in
every release; coverage and mutants at 7.5 ns, which the open log run stops,
and which the same RTL meets at 120 MHz.
