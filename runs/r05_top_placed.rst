r05: top placed on the lane's views
===================================

The top (``bungay_ed``) went through synthesis with ``ed_lane`` a black box
timed by the lane's slow view, floorplan, scan replacement, power grid,
placement with its own chains stitched, repair and detailed placement
(``make bungay_ed-dplace``, 4 threads, about 20 s). The top RTL is complete;
the lane views are those of the routed lane (``make ed_lane-views`` after
commit 2a0486a). Timing is at slow_1p08V_125C with 5% OCV, ideal clocks and
placement parasitics.

The first pass on the old floorplan (commit 63dd356, its settings unchanged)
showed two faults that the stand-in lane had hidden:

- The lanes stood on the core's south edge, so the nearest rows to the 260
  front-end pins were in the channels. The port buffers that repair adds
  piled up at the foot of each channel, and every front-end wire ran
  sideways to them and back. The trial global route after detailed
  placement overflowed by 1,788 tracks, nearly all there::

    Metal2           88458         25736           29.09%             0 / 19 / 1106
    [INFO GRT-9011] Tightest area (2505.6, 43.2) (2534.4, 72.0) um: 357% of what detailed routing can fill

  ``lane1_sync`` missed its 2.68 ns by 0.07 ns through such a buffer.
- The log banks' capture registers were free, and placement pulled some of
  them towards the register file, 1 mm from their bank. The read path kept
  0.25 ns::

    6.772    6.772 ^ u_log_bank0.u_macro/A_DOUT[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.156    6.928 ^ max_cap947/X (sg13g2_buf_8)
    0.224    7.152 ^ max_cap949/X (sg13g2_buf_8)
    0.266    7.417 ^ rebuffer4397/X (sg13g2_buf_8)
    0.057    7.475 ^ u_event_log.captured[5]$_DFF_P_/D (sg13g2_sdfrbpq_2)
             0.245   slack (MET)

The fixes, in ``flow/bungay_ed/floorplan.tcl``:

- A port band of three rows under the lanes, soft-blocked, holds the port
  buffers, each under its own pin. The row cutter drops every row under a
  macro's halo down to the core's edge, so the script makes the band's rows
  again, all but the one beside the lanes.
- Each log bank's 64 capture registers are fixed in the two rows under its
  halo, each under its own data pin.
- The channels stay soft (buffers only), since each lane's ``sync`` runs
  from its south pin through a channel to the register file. A hard cap of
  four rows and the halo at each channel's north end keeps the legalizer
  from moving strip logic into the channel, which it did in the stand-in
  run (8 cells). None has been found there since.
- Rows stop four sites short of every macro. At none, the router counted
  1,926 shorts of Metal1 rails against the macros' obstructions; at two, the
  channel cells' n-wells came 1.44 um from the lanes' n-wells, under the
  kit's 1.8 um of p-well (rule NW.b1, run r06).

The constraints now hold ``mbist_en`` at 0 in func, as the plan's mode table
says. The scan ports keep a quarter of the period outside the block in every
mode (10 ns in shift), which leaves the lane chains 2 ns of the lane's 30%
for the top's buffers and wire.

=============================  ==============  ==============
Figure                         old floorplan   r05
=============================  ==============  ==============
die (um)                       3,410 x 1,523   3,410 x 1,535
cells, macros aside            14,231          14,313
cell area (um2)                318,895         318,496
utilization (floorplan check)  51.1%           51.1%
setup WNS func (ns)            -0.07           +0.99
hold, ideal clocks (ns)        -0.60           -0.25
trial global-route overflow    1,788 tracks    408 tracks
largest legalizing move (um)   826             27
chains 16/17/18/19 (flops)     1,099/1,102/1,098/93
=============================  ==============  ==============

The strip height follows from 54% of the synthesized area with every flop
at its scan size and 20% added (335,717 um2): 287.28 um, 76 rows, above the
log bank's bound of 243.14 um. The worst setup endpoints in func and mbist
are the register file's read data (+0.99 ns) and the event queues' flags;
shift has 26.6 ns to spare. The hold misses are the log banks' data inputs
(A_DIN hold time 0.92 ns), left to the clock tree. The remaining trial
overflow lies along the strip's south rows over the lanes' north pins, at
one or two tracks a gcell edge.

Checks on this run::

  checks: endpoints constrained, 6 macros legal, supplies connected
  check_floorplan: bungay_ed PASS (utilization 44.8% at global placement, keep_outs 0 cells)

and ``tests/cases/floorplan_faults.tcl`` still fails five items. The early
sign-off of the placed DEF gave SIGNOFF PARTIAL in 19 s (sdc 33 of 33,
constrained 26 of 26, exceptions 3 of 3), with the lane's routed views named
in its macro entry. On the synthesized netlist it also gave PARTIAL, in
15 s.

Not run here: the fast corner before the tree, and anything after detailed
placement (run r06).
