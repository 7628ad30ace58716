r18: spare cells, balanced scan chains and the utilization bands
================================================================

The base layout of release 2.0 adds spare cells to both levels and a segment
of the top's flops ahead of every lane chain, on release 1.1's outline
(lane 859.68 x 1,072.26 um, die 3,600.96 x 1,440.18 um, every top pin as in
release 1.1's final DEF), closed at 7.5 ns. The design review's R10 expected
the top to leave its band. It did, and this run records how the area was won
back. All builds ran at 8 threads (the trials marked 4 at 4), and the figures
are those of the floorplan check on the final layout.

Spare cells
-----------

``flow/common/spares.tcl`` places the groups after the chains are stitched,
on a lattice over the rows whose farthest point lies within 140 um of a
group, evened out and filled where a point is still out of reach:

=====  ======  ====================================================  ======  =====  ========
Level  Groups  Cells a group                                         Spares  Share  Farthest
=====  ======  ====================================================  ======  =====  ========
lane   20      scan flop, 2 NAND2, 2 NOR2, 2 inverters, MUX2, AOI21  180     1.10%  138.2 um
top    27      one of each kind                                      162     1.05%  132.0 um
=====  ======  ====================================================  ======  =====  ========

The spares take 3,193 um2 of a lane (0.57 points) and about 3,300 um2 of
the top. ``make final-spares-check-ed_lane`` and ``-bungay_ed`` pass on both
final layouts, and ``make final-spares-check-fault`` fails as it must on a
lane with a group deleted, a NAND input moved to ``rst_n``, a flop's clock
opened and another made dont_touch, and on one with half the groups gone.
A sign-off run of a lane with its spares (``--only structure,equiv,size``,
then ``parasitics,placement,routing,antenna``) passed, equivalence with all
2,193 registers compared. The project's flat timing had to let drivers that
load nothing go without parasitics (884 spare outputs); a lane SPEF with one
net cut out still fails it with 12 drivers without parasitics.

Scan chains
-----------

=====================  ==============  =============
Chains                 release 1.1     release 2.0
=====================  ==============  =============
lane n, 4n to 4n+2     544             86 + 549
lane n, 4n+3           561             89 + 546
top, 16 to 18          1,099 to 1,102  637, 638, 636
top, 19 (``clk_reg``)  93              93
full load (cycles)     1,102           638
=====================  ==============  =============

The 19 ``clk_core`` chains lie within 0.4% of their mean of 635.3 flops. The
top's equivalence in sign-off then found the 16 lane ``scan_in`` pins driven
by top flops rather than ports; the lanes read them only in shift, so the
functional comparison holds them at 0 (``[[inserted]]`` of the top).

Utilization
-----------

The top at each step, 7.5 ns throughout (band 53 to 55%):

======================================================  =====
Top                                                     Util.
======================================================  =====
release 1.1 at 8.333 ns (run r16)                       54.6%
merged RTL at 7.5 ns, release 1.1's flow (r17), 4       53.9%
balanced chains, 4                                      54.8%
and spare cells, 4                                      54.9%
tree stage and repairs on sign-off's cut resistance     57.1%
sign-off's values only to read the tree's arrivals      56.0%
setup margins 0.15 ns (global route), 0.05 ns (routed)  55.4%
hold margin 0.05 ns, one inverter a top group           55.2%
paths with over 0.1 ns sized down after global route    55.1%
routed hold margin 0.02 ns                              54.7%
repeaters for wires over 600 um, not 400 (final)        54.4%
======================================================  =====

The three trials marked 4 ran on the outline that the merged netlist alone
gives (5.76 um wider, 3.78 um taller), before it was fixed at release 1.1's,
so their figures are about 0.1 point low against the others. Two changes did
most. The routed repair, which reads the wires as sign-off
does once it takes sign-off's cut resistances, needs less margin than the
0.3 ns of setup that run r06 kept for the platform's values, and its hold
repair at 0.05 ns had added 375 buffers. The repeaters of 400 um took
1,305 cells (3,266 um2) of the strip against 693 at 600 um, which the log
read path's sizing does not need at 7.5 ns. The tree stage's cell area moved
by up to 6,000 um2 between runs that differed only in the spare cells'
places, so the top's margin to its band (0.6 points) is small.

The lane came to 50.99% with its spares and release 1.1's margins, and to
50.8% once its routed repair kept 0.05 ns of setup and 0.02 ns of hold
(band 49 to 51%).

The log banks' read
-------------------

The first layout at 7.5 ns (r17) missed setup by 0.016 ns on the read of log
bank 0 into its capture registers (32 endpoints), the bank's clock arriving
0.36 ns after the capture gate's. The routed repair now delays a capture
gate's clock by buffers until the read has 0.05 ns; the trials took one or
two on bank 0, and the final layout, whose read has 0.08 ns in the flow,
took none.

Figures of the final layout
---------------------------

``make final-floorplan-check-*`` on the final layouts::

  check_floorplan: PASS utilization: 50.8% of 558916 um2 free core area, 283867 um2 of cells at 12_final times 1.000 (target 49 to 51%)
  check_floorplan: PASS utilization: 54.4% of 611770 um2 free core area, 332995 um2 of cells at 12_final times 1.000 (target 53 to 55%)
  check_floorplan: PASS scan_balance: 19 clk_core chains of 635 to 638 flops, mean 635.3, at most 0.4% from it (target 10%), full load 638 shift cycles
  check_floorplan: PASS pin_table: 0 of 432 pins differ from scripts/bungay_ed_pins.txt

The four lanes, the two log banks and each lane's two banks stand exactly
where release 1.1's final DEFs place them (their placement lines compared
with those of run r16's build; the floorplan check does not compare macro
places, only the top's pins).

Not covered here: timing and the other checks of the final layouts, which run
r20 signs off.
