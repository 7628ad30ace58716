r17: release 1.1's long paths at 7.5 ns
=======================================

Release 2.0 closes the layout at 7.5 ns (the 133 MHz grade). The plan names
four paths of release 1.1 that would not meet it. Each was timed twice at
7.5 ns with the 133 MHz constraints: on release 1.1's final layouts, with the
parasitics of its sign-off runs (run r16), and on the first layouts of the
merged RTL closed at 7.5 ns (commit 1bfcfc4, release 1.1's flow with the
speed grade's constraints in synthesis and layout and no other change). The
top was read with the lanes' views and flat with its four lanes
(``checks/flat_timing.sh`` and the same netlists and parasitics), both at
slow_1p08V_125C.

===============================================  ===========  ============
Path at 7.5 ns                                   release 1.1  r17 layout
===============================================  ===========  ============
top, log capture registers to the register file  -0.493       +0.276
flat, lane 3 ``event_valid`` to its event queue  -0.536       +1.384
lane, ``rst_n`` to the cycle count's clock gate  -0.008       above +0.360
flat, front-end outputs (worst of eight)         -0.035       +0.095
===============================================  ===========  ============

On release 1.1 the flat check failed with 4.558 ns of TNS, and the lane
and top configurations at 7.5 ns failed their slack check at the slow
corner. On the r17 layouts the lane met 7.5 ns with +0.141 ns of setup and
+0.120 ns of hold (``signoff run signoff/ed_lane_133.toml --only
slack,electrical``); the top missed by 0.016 ns on the read of log bank 0
into its capture registers, which run r18 mends.

Event path
----------

Release 1.1 maps the event queue's admission logic in nine levels after the
lane's output buffer, each driving part of the 1.5 mm from lane 3's north
pins to the queues in the strip's middle::

   0.406    3.201 ^ u_lane3/u_control.event_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.803    4.004 ^ u_lane3/output159/X (sg13g2_buf_1)
   1.088    5.092 v remap6539/Y (sg13g2_nand2_1)
   ...
   0.184   10.228 v remap6656/Y (sg13g2_a21oi_1)
           -0.536   slack (VIOLATED)

Synthesis for 7.5 ns maps the same logic in three levels (``nand2``,
``nand2b``, ``nor3``) and the layout's repair sizes the long wire's
buffers, so the path to the queue's ``valid`` register has +1.736 ns and the
worst path from ``event_valid``, to an entry's clock gate, +1.384 ns::

   0.389    3.067 ^ u_lane3/u_control.event_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.694    3.760 ^ u_lane3/output159/X (sg13g2_buf_1)
   0.606    4.367 v _08171_/Y (sg13g2_nand2_1)
   ...
   1.444    7.264 ^ _08179_/Y (sg13g2_nor3_1)
            1.384   slack (MET)

No stage was added, so each entry keeps the timestamp, gate mask and BIST
state of the cycle in which the lane presents the event (the design review's
R11), and no register was added to any level.

Other paths
-----------

The log read path met 7.5 ns once synthesis and the layout's repair aimed at
7.5 ns, with the capture registers at their banks' pins and the repeaters of
the 1.6 mm read as before; no register or two-cycle path was added. The lane's paths from ``rst_n`` into the clock gates' enables were
repaired by the layout at 7.5 ns and no longer appear among the worst; no
enable term was retimed, and every flop keeps its asynchronous reset (R13).
The front-end outputs keep their registers at the lane's south pins; the
margin at 7.5 ns depends on the lanes' clock balance, which run r19 records.

Not covered here: the fast corner (sign-off's slack check passed it on both
r17 layouts), and the paths of the final layout, which the sign-off of
release 2.0 (run r20) times.
