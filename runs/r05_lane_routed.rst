r05: lane routed to GDS
=======================

The lane of r04 was taken from detailed placement through the new stages:
clock tree with timing repair (``8_cts``), global route with antenna
diodes (``9_groute``), detailed route (``10_route``) and fill with the final
database, netlists and extraction (``11_final``), then streamed to GDS and
written as views for the top (``make ed_lane-final ed_lane-gds
ed_lane-views``). From ``7_dplace`` to GDS took under a minute on 8
threads, the detailed route 1.5 s. Picture: ``r05_lane_routed.png``.

Clock tree
----------

One tree runs from ``clk`` to the 2,175 registers, the 56 clock gates and
both banks' clock pins, with leaf clusters of 8 (the kit's fanout limit)
and a skew bound of 0.15 ns. It has 443 buffers in six levels, 1.22 to
1.33 ns of insertion at the slow corner, and 58 ps of clock slew. After
the tree the constraints are read again with the tree marked as built, so
the port budgets count from the registers' mean clock arrival.

The banks' clock pins stay balanced against the registers. With ideal
clocks the read into the capture registers had +0.99 ns, and the write
data missed the banks' A_DIN hold time (0.87 ns at the slow corner) by
0.58 ns. Clocking the banks 0.6 ns early would have cured the hold misses
and left the read path about 0.35 ns. Hold repair at both corners instead
needed 141 delay cells and buffers on the bank inputs and a few scan
paths (0.5% of the cell area), and the read keeps its slack::

     1.3262 ^ u_bank_even.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     8.0986 ^ u_bank_even.u_macro/A_DOUT[32] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     8.0990 ^ u_pattern.captured_even[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     9.5579 ^ u_pattern.captured_even[32]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.9513   slack (MET)

A hold margin of 0.15 ns in place of 0.1 was tried once: it took 528 hold
cells at the tree instead of 141, for 30 ps more at the banks after
extraction, so the flow keeps 0.1.

Routing
-------

The global router counts TopMetal1 at half its 2.28 um tracks, the ones
that its 1.64 um wires can use, with Metal2 at 0.65, Metal3 at 0.5 and the
layers above at 0.15. It ended without overflow, TopMetal1 at 34% of that
capacity::

  Metal2           54901         20585           37.49%
  TopMetal1          14852          5119           34.47%
  [INFO GRT-0018] Total wirelength: 1285760 um

Antenna repair on the global routes put in 30 diodes, and the detailed
route 11 more. The detailed route reached zero violations in its sixth
iteration. The database, the DEF and the netlists were written before
extraction. The GDS is the final DEF streamed by KLayout with the kit's
cell and SRAM layouts; pins land on the kit's pin datatype.

The route and final stages fail on any router marker, antenna violation
or wiring fault, after writing their checkpoint. On a trial route cut off
after its first iteration, with one net's wires removed, the check
reported "1 router markers, 29 antenna violations, 2 wiring faults". The
stream fails on a placed cell that has no layout: without the SRAM's GDS
it stopped with "cells without a layout: RM_IHPSG13_1P_512x64_c2_bm_bist".

Sign-off
--------

``signoff run signoff/ed_lane.toml`` ran in full on this layout, with the
lane's design description that names the top's bench (the lane tested at
``dut.u_lane0``). It took 8.5 minutes, most of it the DRC deck (main and
extra rules, 498 s). The verdict is SIGNOFF OPEN: 23 checks passed, among
them lock, design, slack, clocks, electrical, sdc, constrained, crossings,
equiv, rtl, structure, placement, macros, grid, antenna, routing, lvs, drc
and record. Structure passed once the two
unread address bits were listed under ``[[allow]]``.

Open: bench, gatesim, coverage, mutants, power and ir. Every run of the
bench fails on the RTL itself, before the layout is involved::

  fail run/test=workload,seed=1: BENCH FAIL run workload: 686 errors, after:
    ERROR 158.0 ns: register port: reg_ack without a request

Power and IR drop need that workload on the final netlist, so the lane
has no power or drop figure yet. These stand in ``signoff/pending``.

=================================  ============  =====================
Figure                             r04 placed    r05 sign-off
=================================  ============  =====================
cells (no fill)                    15,570        16,120
cell area (um2)                    267,383       278,489
utilization (spec's count)         45.5%         47.4%
setup, slow (ns)                   +0.81 ideal   +0.93
setup, fast (ns)                   n/a           +2.13
hold, slow (ns)                    -0.58 ideal   +0.26
hold, fast (ns)                    -0.24 ideal   +0.04
clock skew, port skew (ns)         n/a           0.10, 0.05
clock latency, slow (ns)           n/a           1.28
global route overflow              1             0
router violations, DRC markers     n/a           0, 0
antenna violations                 n/a           0
wire length (um)                   n/a           967,366
=================================  ============  =====================

The worst setup path is the input ``enable`` into the pointer (+0.93 ns
against its 4.0 ns budget), then the bank reads (+0.95 ns). The worst hold
is bank E's A_DIN[19] at the fast corner (+0.043 ns), and the slow corner's
is the same pin (+0.26 ns). Mode mbist gives the same figures as func, and
shift has +25.5 ns of setup.

Not checked here: power and IR drop, which wait for a passing workload;
metal density, which the configuration does not ask for; and flat timing
with the top.

.. image:: r05_lane_routed.png
   :width: 400
