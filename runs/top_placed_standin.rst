Top placed on lane views of a stand-in lane
===========================================

The first run of the top through floorplan, scan replacement, power grid,
global placement with chain stitching, repair and detailed placement, in a
private build folder. It tried the top's floorplan, grid, stitch, constraints
and the floorplan check on a full-size top netlist before a placed lane
exists.

What it rests on, so every figure here is an estimate:

- The top's RTL as it stood in the working tree, before its units were
  committed (10,756 cells, 3,305 registers after synthesis), synthesized with
  ``ed_lane`` kept as a black box.
- Lane views written by ``flow/bungay_ed/lane_views.tcl`` from a stand-in lane
  of the real lane's outline (812.16 x 1,118.88 um), ports and banks, with a
  register on every port. Its arcs are not the lane's, and its clock has no
  tree. Nothing of the stand-in is kept.
- Ideal clocks, placement parasitics, slow corner only.

Floorplan
---------

The top's cells with every flop at its scan size, plus 20% for tree and
repair, came to 336,353 um2, more than the plan's 187,000 um2 (224,400 with
20%). The strip height therefore follows from 54% (287.06 um, 76 rows), not
from the log bank's bound (243.14 um)::

    floorplan: strip 287.28 um (from utilization 287.06, from the bank 243.14), planned cell area 336353 um2
    floorplan: die_um 3410.88 x 1496.88
    floorplan: core_um 3332.16 x 1413.72

The outline is 2.28:1. The grid checked whole on both rails, with the twelve
taps at x = 568.48, 1,705.44 and 2,842.40 um on the TopMetal2 ring (VDD at
y = 16.58 and 1,480.30 um, VSS at 32.58 and 1,464.30 um for this outline).

Results
-------

=============================  ===========  ===========
figure                         placed       detailed
=============================  ===========  ===========
instances, macros aside        14,588       15,590
standard-cell area, um2        n/a          323,642
utilization (floorplan check)  n/a          51.5%
setup WNS clk_core, ns         +0.13        +0.09
hold WNS, ns (ideal clocks)    n/a          -0.57
chains 16/17/18/19 (flops)     1,070/1,073/1,069/93
=============================  ===========  ===========

Setup is the open tool's estimate in mode func. The layout tool's own
estimate at global placement, before repair, was -1.86 ns (TNS -40.4 ns).
The worst endpoint after detailed placement is a lane input::

    u_lane3/mbist_data (ed_lane)            7.68    7.59    0.09 (MET)
    lane0_sync (output)                     2.68    2.24    0.45 (MET)

At global placement the longest register path in the top ran from the loader
to the lane bus masters::

    gen_master[0].u_master.lreg_wdata[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.72    7.59    0.13 (MET)

Hold misses are on the log banks' data and BIST inputs (-0.57 ns at
``u_log_bank0.u_macro/A_BIST_DIN[9]``) with ideal clocks; the flow has no hold
repair before the clock tree yet.

Checks
------

``make bungay_ed-floorplan-check`` (CHECK on the detailed placement)::

    check_floorplan: PASS utilization: 51.5% of 632190 um2 free core area (target 54%)
    check_floorplan: FAIL keep_outs: 8 cells in a macro, halo or channel: _13594_ _13595_ _13627_ remap6425 remap6448
    check_floorplan: PASS macros: 6 macros
    check_floorplan: PASS pin_sides: 0 pins misplaced
    check_floorplan: PASS channels: widths 27.84 27.84 27.84 um (at most 30)
    check_floorplan: PASS routing_layers: flow routes signals up to TopMetal2 (want TopMetal2), 0 pins above it
    check_floorplan: PASS scan_chains: lengths 16:1070 17:1073 18:1069 19:93

The eight cells are logic gates placed at the north end of the channel between
lanes 2 and 3 (x 2,554 to 2,557 um, y 1,107 to 1,149 um): the soft blockage
keeps global placement out of the channel but not the legalizer. That stays
open; the fix to try is a hard blockage over the channels during placement,
made soft again for repair.

The same check with ``tests/cases/floorplan_faults.tcl`` (lane 3 moved 20 um
east, log bank 1 mirrored, ``lane0_sync`` moved to the north edge, a cell in a
bank's halo, the flow stopping at TopMetal1) failed as it must, on each fault::

    check_floorplan: FAIL keep_outs: 374 cells in a macro, halo or channel: ...
    check_floorplan: FAIL macros: 6 macros: u_lane3 outside the core, u_log_bank1.u_macro MX (want R0)
    check_floorplan: FAIL pin_sides: 1 pins misplaced: {lane0_sync on north (want south)}
    check_floorplan: FAIL channels: widths 27.84 27.84 47.84 um (at most 30): channel 3 is 47.84 um
    check_floorplan: FAIL routing_layers: flow routes signals up to TopMetal1 (want TopMetal2), 0 pins above it
    check_floorplan: bungay_ed FAIL (6 items)

The early sign-off run on the detailed placement's DEF, with the stand-in
views named as the lane's, gave SIGNOFF PARTIAL (lock, constrained 26 of 26,
exceptions 3 of 3, sdc 33 of 33). It needed the kit's technology LEF in place
of the platform's, whose top via rules have other names than those the DEF
uses, and port entries that the locked limits do not give.

The stage check for unconstrained endpoints found one,
``u_mbist.u_enable_sync.stage1$_DFF_PP0_/D``, which only ``set_max_delay`` from
``mbist_en`` times; sign-off's constrained check counts it as timed. Before
the constraints gave ``scan_en`` and ``test_mode`` a delay in the flow's mode
it found 3,395 (every scan enable pin).

Not run: clock tree, routing, parasitics, the fast corner, IR drop.

.. image:: top_placed_standin.png
   :width: 600
