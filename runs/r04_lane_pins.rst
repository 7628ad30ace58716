r04: registers fixed at their pins
==================================

After r02 the stages changed in three ways, each found by reading a run:

- The port band was a fence. Its registers stayed in it, but the port
  buffers that repair adds could not enter it, so the rx_data buffers stood
  in the first row above bank E and every rx_data wire ran round the bank
  in the east side gap. A trial with the capture registers fixed showed it
  as 1,682 tracks of global-route overflow (977 on TopMetal1), all in that
  gap::

    violation type: Vertical congestion
      srcs: ... net:rx_data[37] net:rx_data[40] ... net:u_port.word\[35\] ...
      comment: capacity:36 usage:49 congestion:13
      bbox = (799.2000, 36.0000) - (812.1600, 43.2000)

  The 67 front-end registers are now fixed in the two lowest rows, each
  above its pin, and the band is open to other cells.
- The capture registers were free, and once the second global placement no
  longer ran timing driven, some stood far from their pins (bank E's
  A_DOUT[56] drove 49 fF through a buffer, slack +0.63 ns). The 64 capture
  registers of each bank are now fixed in the two rows at its pins, so the
  read keeps +0.99 ns.
- Scan replacement made a new instance for each flop and lost the old
  one's place and region. It now keeps both.

The second global placement is no longer timing driven, since that left
buffers inside the banks' keep-outs, and the placed stage ends legalized,
so the checks of CI see cells on their rows. Blockages cover each bank, its
halo and the side gaps.

This run is a fresh clone of commit 5ba4164, in a build folder of its own,
through detailed placement with the checks, the floorplan check and
equivalence (15 s). Picture: ``r04_lane_placed.png``.

=======================  ============  ============
Figure                   r02           r04
=======================  ============  ============
die (um)                 812 x 1,152   812 x 1,148
cells                    15,550        15,570
cell area (um2)          266,459       267,383
utilization              45.1%         45.5%
setup WNS, TNS (ns)      0.00, 0.00    0.00, 0.00
worst setup slack (ns)   +0.96         +0.81
hold, ideal clocks (ns)  -0.705        -0.58
global route overflow    0             1 track
TopMetal1 usage          38%           42%
=======================  ============  ============

Worst paths at r04:

==================================================  ==========
Path                                                Slack (ns)
==================================================  ==========
lreg_addr[6] to u_registers.lreg_rdata[23]          +0.81
bank E A_DOUT[43] to u_pattern.captured_even[43]    +0.99
sync register to sync                               +1.73
rx_valid to u_port.word_valid                       +2.01
into u_rotator.expected[20]                         +2.20
==================================================  ==========

The worst path is now the lane register bus read: lreg_addr arrives at
4.0 ns (the top's budget), and its decode selects lreg_rdata. The lane RTL
changed between r02 and r04 (2,185 to 2,175 flops), so part of the shift of
the worst path comes from the RTL.

Hold with ideal clocks is still the SRAM's A_DIN hold time (0.92 ns against
0.34 ns from the write-data register), left to the clock tree. The checks,
the floorplan check and equivalence passed. Not run: the early sign-off,
which waits for the lane's design description, and anything after
detailed placement.
