r12: the outline at 2.5:1
=========================

Run r11 signed off both levels on an outline of 3,410.88 x 1,538.46 um
(2.22:1), with the lane's width fixed at 812.16 um by its SRAM. The
specification asks for about 2.5:1, 50% utilization in the lanes and 54% in
the top, and the limits now hold each level's die area: at most 930,000 um2
for ``ed_lane`` and 5,220,000 um2 for ``bungay_ed``. Run r11 gave 935,316
and 5,247,500 um2.

Outline
-------

The lane's floorplan now solves its width. It steps the width up from the
SRAM's least width on the site grid, derives the lane's height from its
planned cell area at 50%, then the top's outline from that lane and the top's
planned area at 54%, and takes the width whose top comes nearest 2.5:1
(``flow/common/outline.tcl``, which the top's floorplan uses too). The
planned areas are the scan netlists' areas times their measured growth,
1.085 for the lane (run r11) and 1.18 for the top (the first layout of this
run)::

  floorplan: lane 859.68 x 1072.26 um for a top of 3600.96 x 1440.18 um (2.500:1), planned cell area 277509 um2, top 329614 um2
  floorplan: die 3600.96 x 1440.18 um (2.500:1), strip 268.38 um (from utilization 268.13, from the bank 243.14), planned cell area 329807 um2

The first route of the top left 70 router markers, cut spacing and shorts
between VSS vias on TopVia1 at the west edge of log bank 0. Rows under the
bank's 14 um halo brought via stacks from their rails up to a TopMetal1 strap
that the new strap pitch put over the bank's edge, where the bank's own Metal5
grid dropped its vias too. No row stands under a log bank's halo now, and the
TopMetal1 pitch is the one nearest 60 um on the manufacturing grid (55.47 um,
16 pairs a lane pitch).

Utilization has one definition, the specification's, in the flow's reports and
the floorplan check: cell area over the core less macros and blockages. Run
r11's record gave the top 43.0% of its rows, which counted the channels and
the port band.

Log read
--------

With the wider die the log read from bank 0's capture registers to the
register file in the middle reads worse. The flow's repair gave its 1.5 mm of
wire four ``sg13g2_buf_1`` cells driving 150 to 230 fF each (4.6 ns of the
path), and the repair on the routed database had to mend it. Trials on the
top alone, each judged at sign-off's capacitance before that repair:

=============================================  ===============  ============  ===========
Top of this run                                before repair    cells mended  utilization
=============================================  ===============  ============  ===========
no repeater plan                               -0.13 ns         94            53.8%
a repeater every 400 um                        +0.19 ns         125           54.0%
and sizes 1 and 2 barred from that repair      +0.47 ns         8             54.0%
with the lanes' antenna diodes (below)         -0.43 ns         128           54.2%
log read repeaters at sg13g2_buf_4, kept       +0.19 ns         238           55.8%
log read repeaters at least sg13g2_buf_2, kept +0.27 ns         128           54.5%
=============================================  ===============  ============  ===========

The bar on small buffers in the first repair did not hold, because the tree
stage's timing repair sized the repeaters down again on the estimates. The
last row is kept: every buffer on the capture registers' nets is at least
``sg13g2_buf_2`` and is kept from later repairs. Sizing them all to
``sg13g2_buf_4`` took the top over its utilization band. The wire now takes
1.9 ns of the path::

  3.630 v u_event_log.captured[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  4.029 v load_slew1936/X (sg13g2_buf_2)     105 fF
  4.550 v load_slew1937/X (sg13g2_buf_2)     152 fF
  5.033 v load_slew1938/X (sg13g2_buf_2)      97 fF
  5.500 v load_slew1939/X (sg13g2_buf_2)     125 fF
 10.152 v u_reg_file.access_rdata[21]$_DFF_PP0_/D, slack 0.266 (MET)

Sign-off of the first layout
----------------------------

Sign-off of the top's first layout (every check but ``levels`` and
``record``) failed two::

  FAIL  antenna      fail nets: 4 nets break an antenna rule: net1544 on Metal4 at u_lane0/lreg_addr[6] (ratio 285.01, at most 200.00), ...
  FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew1894/X 302.3 fF (at most 300), ...

The lane's abstract gives the metal behind each input inside the lane (42.7
um2 of Metal4 behind ``lreg_addr[6]``, up to 1,000 um2 on other north pins),
which the router's antenna check leaves out and sign-off counts. Each north
input of every lane now gets an ``sg13g2_antennanp`` in the first row over the
lane's halo before the legalizer (280 diodes). The two buffers over their
capacitance limit were log read repeaters that the routed repair saw only at
1.12 times the extracted capacitance; that repair now runs ``repair_design``
first, at that scale.

Lane clocks
-----------

Both levels then passed sign-off, but the project's flat timing of the top
with its lanes failed::

  flat: func slow_1p08V_125C top-own clk_core insertion mean 2.820 ns over 3299 registers
  flat: func slow_1p08V_125C top-own clk_core port skew 0.611 ns (at most 0.500) at u_lane0/u_registers.lreg_rdata[14]$_DFF_PN0_/CLK, 150 of 310 port registers over

The top's own registers arrive later than in run r11 (2.82 against 2.14 ns
on average at the slow corner), while the lanes' registers, behind a lane
clock gate that the tree builder clocks early and the lane's own tree of
about 1.07 ns, stay near 2.3 ns. A first balance in the tree stage, on
placement estimates, saw the top's registers at 2.35 ns and added one buffer
a lane, which the routed wires did not bear out. The balance now runs in the
repair on the routed database, at sign-off's capacitance: it adds
``sg13g2_buf_4`` cells ahead of each lane clock gate until the lane's
registers, taken as the arrival at the lane's ``clk`` pin plus the mean of
its slow view's clock tree paths (1.03 ns), come within 0.25 ns of the mean
of the top's own registers::

  eco: the top's own registers at 2.987 ns on average, 3299 of them; lane tree 1.030 ns
  eco: u_lane0 registers at 2.717 ns after 3 buffers
  eco: u_lane1 registers at 2.727 ns after 3 buffers
  eco: u_lane2 registers at 2.745 ns after 1 buffers
  eco: u_lane3 registers at 2.722 ns after 1 buffers

Balancing to the mean itself took 3 to 5 buffers a lane and 484 repaired
cells, most of them hold buffers on paths from the top into the lanes, and
took the top to 54.9%. With the lead of 0.25 ns the repair changed 142 cells
and the top ends at 54.6%.

Result
------

=====================  ===================  ===================
Figure                 run r11              run r12
=====================  ===================  ===================
lane outline (um)      812.16 x 1,151.64    859.68 x 1,072.26
lane die area (um2)    935,316              921,800
top outline (um)       3,410.88 x 1,538.46  3,600.96 x 1,440.18
top ratio              2.22:1               2.500:1
top die area (um2)     5,247,500            5,186,030
lane utilization       47.0%                50.1%
top utilization        52%                  54.6%
=====================  ===================  ===================

The sign-off figures of this layout are in the README, from the runs named
there.

Not checked here: the kit's extra DRC rules on the top (main rules only, as
before), metal density at either level, and the trials of the log read table
at sign-off, which were judged by the repair stage's own timing at sign-off's
capacitance. The lane's growth was left at run r11's 1.085, though this
layout grew by 1.095; solved with it the lane would be 2.4 um wider.
