r19: the lanes' clocks balanced at the tree stage
=================================================

Release 1.1 balanced the lanes' registers against the top's own by buffers
added ahead of the lane clock gates on the routed database, because the tree
stage's estimates had put the top's registers at 2.35 ns against 2.99 ns
routed (run r12). Release 2.0 lets the tree builder balance them, reads the
result at the tree stage on estimates that come close to the routed wires,
and leaves the routed repair a small trim.

Why the tree stage was early
----------------------------

On the first layout at 7.5 ns (r17, at 12_final), the mean latest arrival at
the top's own registers, read in the layout tool at slow_1p08V_125C:

==============================================================  ========
Parasitics                                                      Mean
==============================================================  ========
placement estimates, the platform's values                       2.172 ns
the platform's extraction rules, placement estimates            2.237 ns
global route, the platform's values                             2.404 ns
global route, sign-off's cut resistances and capacitance scale  2.619 ns
sign-off's extracted SPEF                                        2.600 ns
==============================================================  ========

Three causes add up. The routed clock nets are 68.2 mm long against 59.3 mm
of their bounding boxes, and the trunks to the top's registers up to 1.6
times (``clknet_leaf_1_clk_core``: 2,837 um routed, 1,790 um box). Sign-off's
extraction gives the trunks 1.5 to 2.3 times the wire capacitance of the
placement estimate (0.417 against 0.178 pF on that net), with 1.12 times the
capacitance at the slow corner. And sign-off takes 20 ohms a cut on Via1 to
Via4 where the platform's values take 2. The placement estimate cannot see the
detours; a global route with sign-off's values came within 0.02 ns.

The tree builder
----------------

The builder takes each lane's insertion delay from its slow view. Built at
the tree stage of an earlier trial with and without it
(``-no_insertion_delay``), on sign-off's values, and read on the global
route with them:

===============================  ============  ==================
Tree                             Top's own     Lanes' registers
===============================  ============  ==================
without the lanes' delay         1.828 ns      2.523 to 2.664 ns
with it                          2.882 ns      2.175 to 2.438 ns
===============================  ============  ==================

With the lanes' delay the builder delays the top's registers by about the
lanes' own tree (1.08 ns in that view), but on its own wire estimates, which
miss the trunks' detours, so the lanes end 0.44 to 0.71 ns early. Building
the tree and repairing on sign-off's values did not narrow that and cost the
top 1.1 points of utilization (57.1% against 56.0%, run r18), so the flow
builds the tree on the platform's values. On the final layout the builder
left the lanes' registers at 2.587 to 2.734 ns against the top's 3.087 ns,
0.35 to 0.50 ns early.

The balance
-----------

The tree stage (``flow/bungay_ed/cts.tcl``) now routes globally, reads the
arrivals with sign-off's cut resistances and capacitance scale, and adds
``sg13g2_buf_4`` cells ahead of each lane clock gate until the lane's
registers (its ``clk`` pin's arrival plus the mean of its view's clock tree
paths, 1.183 ns) lead the top's own by 0.1 ns, within 0.05 ns. The lanes'
views are written from parasitics scaled as sign-off scales each corner.
The routed repair reads the same arrivals on the extracted wires and trims
to the same target. On the final layout:

========  =============  =============  =============  ==============
Lane      Tree stage     Buffers        Routed         Trim
========  =============  =============  =============  ==============
top own   3.087 ns                      3.068 ns
u_lane0   3.050 ns       2              2.914 ns       1, to 3.046 ns
u_lane1   3.066 ns       3              2.956 ns       0
u_lane2   3.047 ns       3              3.105 ns       0
u_lane3   3.021 ns       3              3.086 ns       0
========  =============  =============  =============  ==============

The tree stage's estimate of the top's registers came within 0.02 ns of the
routed arrival. The lanes came within 0.06 to 0.14 ns: lanes 0 and 1 by 0.14
and 0.11 ns, beyond the 0.1 ns aimed for, which the trim of one buffer on
lane 0 took up. The balance only adds delay, so a lane that the routed wires
bring later than its target stays so: lanes 2 and 3 end 0.04 and 0.02 ns
after the top's mean.

Sign-off's flat timing of the final layout at 7.5 ns (``make flat-timing
GRADE=133``, slow_1p08V_125C) reads the arrivals with the platform's Liberty,
about 0.25 ns lower than the layout tool's reading with the kit's::

  flat: func slow_1p08V_125C top-own clk_core insertion mean 2.814 ns over 3326 registers
  flat: func slow_1p08V_125C u_lane0 clk_core insertion mean 2.875 min 2.828 max 2.922 ns over 2213 registers
  flat: func slow_1p08V_125C u_lane1 clk_core insertion mean 2.791 min 2.745 max 2.839 ns over 2213 registers
  flat: func slow_1p08V_125C u_lane2 clk_core insertion mean 2.909 min 2.863 max 2.957 ns over 2213 registers
  flat: func slow_1p08V_125C u_lane3 clk_core insertion mean 2.894 min 2.847 max 2.941 ns over 2213 registers
  flat: func slow_1p08V_125C top-own clk_core port skew 0.136 ns (at most 0.500) at u_lane2/u_pattern.captured_odd[51]$_DFF_P_/CLK, 0 of 312 port registers over

On that reading the lanes sit between 0.10 ns after and 0.02 ns before the
top's mean, and the worst port register is 0.136 ns from it, against the
port-skew rule's 0.5 ns. Setup at 7.5 ns is +0.103 ns and hold +0.051 ns
flat, and with the lanes near the mean rather than ahead of it the
front-end outputs have +0.584 ns or more (``lane0_sync``) against release
1.1's -0.035 ns at 7.5 ns (run r17). Their registers stay at the lane's
south pins. The margin comes from hold: with the lanes no longer ahead of
the top's mean, the output's hold needs one delay cell at the top's port
(``output351``, an ``sg13g2_dlygate4sd3_1`` of 0.693 ns at the slow corner)
where r17's ``lane2_slip`` had two (1.311 ns). The register file's branch of
``sync`` was not split off, since no output path needed it.

Not covered here: why the builder's own estimates miss by more for lanes 0
and 1 than for 2 and 3; the lanes nearer the strip's middle get shorter
trunks, which fits, but was not measured.
