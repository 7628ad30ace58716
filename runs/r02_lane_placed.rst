r02: lane through detailed placement
====================================

The lane (N = 16), from the lane RTL of commit bbf4105, went through synthesis, floorplan,
scan replacement, power grid, global placement with the four chains
stitched by location, repair and detailed placement (``make
ed_lane-dplace``, 8 threads, under ten seconds). Timing is at
slow_1p08V_125C with scan flops, the RTL's 55 clock gates, 5% OCV and
0.25 ns setup uncertainty, with ideal clocks, in the flow's mode (func with
the test and BIST pins free). A trial global route after detailed placement
gives the overflow. Picture: ``r02_lane_placed.png``.

=======================  ====================
Figure                   Value
=======================  ====================
die                      812.16 x 1151.64 um
bank E, bank O           MX at y 41.58, R0 at y 948.78 um
cells                    15,550 and 2 SRAMs
cell area                266,459 um2
utilization              45.1% of 591,102 um2 of rows
scan flops, chains       2,185 in 4 chains of up to 547
setup WNS, TNS           0.00, 0.00 ns (worst slack +0.96 ns)
hold, ideal clocks       -0.705 ns (not yet repaired)
global route overflow    0 (TopMetal1 at 38% of its halved capacity)
=======================  ====================

Worst paths by kind, from the detailed-placement reports:

================================================  ==========
Path                                              Slack (ns)
================================================  ==========
bank O A_DOUT[0] to u_pattern.captured_odd[0]     +0.96
rst_n to u_control.event_position[12] (recovery)  +1.15
rx_valid to u_port.word_valid                     +1.48
u_port.sync to sync                               +1.51
into u_rotator.window[5]                          +2.42
================================================  ==========

The read path binds, as the plan expects: the SRAM's clock-to-output is
6.78 ns with the late derate, and the capture register sits at the pins, 2
ps of wire away::

  0.000    0.000 ^ u_bank_odd.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
  6.780    6.780 ^ u_bank_odd.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
  0.002    6.782 ^ u_pattern.captured_odd[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
 -0.340    7.743   library setup time
           0.961   slack (MET)

The port band keeps the 67 front-end registers beside the south pins, so
the front-end paths have 1.5 ns to spare of their 2.58 ns. The datapath band
fills evenly to the 0.60 placement density, and the estimated congestion
(RUDY) has no hot spot beyond the banks' own blockage. The global route
ends without overflow, with TopMetal1 at 5,656 of its 14,852 usable tracks.

No fix was needed for setup, which is 1.38 ns better than the target of
-0.42 ns. The hold figure is the SRAM's own: its A_DIN hold time is 0.95 ns
at the slow corner, against 0.29 ns from the write-data register. The clock
tree step is to clock both banks earlier than their registers rather than
pad some 300 inputs a bank, which also widens the read path above.

A fresh clone of commit 3d975b0, whose lane RTL is still that of bbf4105,
was run again in its own build folder and gave the same figures, cell for
cell.

Not checked here: hold at the fast corner, clocks after the tree, routing
and anything that the early sign-off leaves out.
