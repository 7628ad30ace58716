r06: top routed to GDS
======================

The top of run r05 went on through the clock tree, global routing with
repair and antenna diodes, detailed routing, fill and the GDS (``make
bungay_ed-gds``: the tree and global route on 4 threads, the detailed route
on 8, about a minute in all), with the four lanes as macros from the routed
lane's views and layout (run r05 of the lane). The figures below are those
of the final build, from the RTL of commit 7139322 (the event queues'
entries and the snapshot bank as packed arrays) at commit 6b969f1. Full
sign-off runs are listed at the end. Picture: ``r06_top_routed.png``.

Clock tree
----------

``clk_core`` enters at the middle of the north edge. The tree drives the
top's registers and clock gates, the two log banks and the four lane clock
gates, each fixed in the first row over its lane's ``clk`` pin. The tree
builder takes each lane's insertion delay from its timing view (0.96 to
1.09 ns at the slow corner), so the registers inside the lanes clock near
the top's own. ``clk_reg`` gets its own tree by the register port.

==================  ==============================  ==========================
Tree                Latency, slow corner (ns)       Buffers, wire
==================  ==============================  ==========================
clk_core            0.93 to 2.19 (lane registers    758, 110.3 mm
                    included); registers within
                    0.45 ns of each other
clk_reg             0.607 to 0.617                  20, 2.0 mm
==================  ==============================  ==========================

Repair after the tree added 138 hold buffers, and 328 more on the global
routes, most on the log banks' data and BIST inputs (0.92 ns of SRAM hold
time).

With repair aiming at 0.05 ns of setup, the extracted routes read 0.20 ns on
the register file's read of the bus masters' flags, where the global routes
had read +0.87 ns: weak gates drove long wires with slews up to 1.28 ns::

  0.745    3.792 ^ _07324_/Y (sg13g2_nand2_1)       0.117 pF, slew 0.739
  1.095    5.717 v _08563_/Y (sg13g2_nand3_1)       0.089 pF, slew 1.220
  1.390    7.107 ^ _08564_/Y (sg13g2_a221oi_1)      0.062 pF, slew 1.284
           9.765   u_reg_file.access_rdata[1]$_DFF_PP0_/D, slack 0.199

The level's repair margin is now 0.3 ns (``setup_margin``), which gave
+0.77 ns on the extracted routes.

Routing
-------

The power grid's TopMetal2 ring segments and straps are 10 um wide. The kit's
TM2.bR wants 5 um between such a line and any TopMetal2 shape beside it
over 50 um, where the router keeps only 2 um. The grid stage now puts an
obstruction on TopMetal2 along both long sides of every wide line, from the
plain spacing out to 5 um (100 bands), and leaves out a band where another
supply line stands within the plain spacing (the rings, 6 um apart). Bands
that touched their own line were reported by the router as shorts against a
blockage, so they start 2 um off it.

The first route had 1,926 markers, all Metal1 rails of the channel and strip
rows touching the macros' obstructions. Rows now stop clear of every macro.
At two sites the sign-off's DRC found 582 markers of NW.b1 (p-well under
1.8 um between n-wells of different nets) along all six channel edges: the
channel's fill cells' n-well came 1.44 um from the lanes' n-well. At four
sites (1.92 um) the gap is 2.4 um.

The global route ends 904 tracks over the reduced capacities that the level
gives the router (Metal2 0.65, Metal3 0.5), and no gcell edge short of real
tracks, mostly on Metal3 (539) in the strip's rows over the lanes' north pins
and under log bank 0, one to three tracks an edge. A placement at 0.55 density in
place of 0.60 left 930, so the crowding follows the pins rather than the
density. Detailed routing ends with no marker, no antenna violation and no
wiring fault.

TopMetal2 spacing, measured on the GDS by ``make bungay_ed-tm2-check``
(``scripts/check_tm2_spacing.py``)::

  check_tm2_spacing: 52 wide TopMetal2 shapes, 0 close parallel runs
  check_tm2_spacing: PASS

The same script fails on ``tests/cases/tm2_spacing_fault.py``'s layout with
one marker, a 2 um line 3 um beside a 10 um strap over 120 um.

Figures
-------

=============================  ==============  ==============
Figure                         r05 (placed)    r06 (final)
=============================  ==============  ==============
cells, macros and fill aside   14,313          15,147
cell area (um2)                318,496         325,061
setup, slow (ns)               +0.99 ideal     +0.77
hold, slow / fast (ns)         -0.25 ideal     +0.28 / +0.10
global-route overflow          408 (trial)     904 (adjusted)
router markers                 n/a             0
=============================  ==============  ==============

Timing in the table is the flow's, on extracted wires. Sign-off's figures
are below.

Sign-off
--------

Three full runs were made. The first, on the layout with rows two sites off
the macros and the RTL before commit 7139322, failed DRC on NW.b1 (above),
and its design, structure and crossings checks on entries that the
configuration then lacked (the lane among the design's macros, the two
ignored address bits, the register port's crossings). The second, on the
layout with rows four sites off, found no NW.b1 marker; its DRC found only
``metal1_pin_Offgrid``, inside the lanes, after 2.6 hours. The third
(``--out build/signoff_bungay_ed_r06``, 52 minutes) is on the final build
above. It ended SIGNOFF FAIL with 27 checks passed and three failed, each on
the lane's own run, which has not judged the lane's current GDS:

==================================  ============================================
Check                               Result
==================================  ============================================
design, size, structure, crossings  PASS
equiv, rtl                          PASS (scan held off)
bench, coverage, gatesim, mutants   PASS (the bench gives 256 compared bits a
                                    cycle, goals PASS)
slack                               PASS, 66 of 66 items, setup +0.312 ns and
                                    hold +0.088 ns
clocks, electrical, corners         PASS
sdc, constrained, exceptions        PASS
placement, macros, grid, antenna    PASS
routing                             PASS, no marker, open or short
power, ir                           PASS, see below
lvs                                 ERROR inside ed_lane: no run of the lane's
                                    own has judged its current GDS
drc, levels                         FAIL for the same reason: DRC counts 8,192
                                    ``metal1_pin_Offgrid`` markers inside the
                                    lanes, where the first run, with the lane's
                                    earlier GDS signed off, found none
==================================  ============================================

Sign-off reads setup 0.46 ns worse than the flow (max RC, 1.12 times the
capacitance, against nominal). Its worst path is the log read from bank 0's
capture registers, fixed at the bank's pins in the north-west corner, to the
register file in the middle of the strip, through repair buffers of the
smallest size on long wires::

  2.959 v u_event_log.captured[22]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  3.707 v load_slew1432/X (sg13g2_buf_1)      176.8 fF, slew 0.911
  4.898 v load_slew1431/X (sg13g2_buf_1)      248.4 fF, slew 1.287
  7.166 v _09267_/Y (sg13g2_nand3_1)          121.1 fF, slew 1.644
  9.394 ^ _09285_/Y (sg13g2_nor2b_1)          106.2 fF, slew 1.355
  9.904 v u_reg_file.access_rdata[22]$_DFF_PP0_/D, slack 0.312 (MET)

That run's power check counted the top's own 4.0 mW alone (the lane's timing
view carries no power), and the drop read 0.03%. With ``[power]
macro_mw.ed_lane = 14.3``, each lane's share of the flat full-load workload
(61.2 mW less the top's 4.0 mW, over four lanes), ``--only power,ir`` gives
61.2 mW and a drop of 0.52% on VDD and 0.49% on VSS, against the top's 1.1%.

Own checks on this build: ``make bungay_ed-checks`` and ``make
bungay_ed-floorplan-check`` pass (chains 1,099, 1,101, 1,099 and 93 flops),
``make bungay_ed-equivalence`` proves the placed netlist and the same job
proves ``final.v`` equal to the RTL with the lanes as boxes, and the early
sign-off of ``5_place.def`` gives SIGNOFF PARTIAL in 19 s.

Not judged here: flat timing across the lanes (run r08, on the second run's
layout), the kit's extra DRC rules, which the third run leaves out above
10,000 cells, and the density rules, which the configuration does not ask
for.
