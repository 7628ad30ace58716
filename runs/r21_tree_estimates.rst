r21: the tree stage's estimates of the lanes' arrivals
=======================================================

Run r20 left the tree stage's estimate of the lanes' registers 0.06 to
0.14 ns off the routed arrivals, lanes 0 and 1 beyond the 0.1 ns aimed for,
and lanes 2 and 3 0.04 and 0.02 ns after the top's mean rather than 0.1 ns
ahead of it (run r19). This run finds why on r20's databases, tries the
fixes on the top alone (the lane's layout does not change: its final DEF,
netlist and views are the same to the byte), and keeps one. Arrivals are the
layout tool's, at slow_1p08V_125C, of a lane's registers (its ``clk`` pin's
arrival plus 1.183 ns of its own tree, from its slow view) and the mean of
the top's 3,326 own registers. Each trial is a build of the top from the
floorplan on, at four threads; the kept one was built again at eight, as
``make`` builds it, with the same result.

Why the estimates missed
------------------------

The same r20 checkpoints, read again on a fresh global route with sign-off's
cut resistances and capacitance scale (``use_signoff_estimates``), and the
routed layout on its extracted wires before the routed trim:

=========================  ========  ========  ========  ========  ========
Reading (ns)               own       lane 0    lane 1    lane 2    lane 3
=========================  ========  ========  ========  ========  ========
tree stage, in its loop    3.087     3.050     3.066     3.047     3.021
tree stage checkpoint      3.010     2.969     2.930     3.127     3.092
global-route checkpoint    3.062     3.082     3.037     3.131     3.070
routed, extracted          3.068     2.914     2.956     3.105     3.086
=========================  ========  ========  ========  ========  ========

Three causes show:

- The balance read the arrivals in its loop with each new buffer where
  ``insert_buffer`` put it, unlegalized and without a route, and repair and
  legalization followed. Read again on the same checkpoint, lanes 1 to 3
  moved by 0.07 to 0.14 ns.
- Lanes 0 and 1 hang on ``clknet_leaf_0_clk_core``, 1,228 um of unbuffered
  wire from an inverter near the strip's middle (x = 1,500 um) to the first
  balance buffers at x = 477 and 1,371 um. On lane 0's path the stage behind
  that wire took 0.392 ns on the global route and 0.299 ns routed; with the
  gated tree behind the clock gate, 0.17 ns of the lane's difference comes
  from that path. The platform's per-layer resistance is 2.54 ohm/um on
  Metal2, 1.54 on Metal3, 0.63 on Metal4 and 0.68 on Metal5, against the
  extraction rules' 0.44 on each, so a long clock wire that the global
  router puts low is read too slow. The routed net has 1,037 ohms in all.
- Round to round, a fresh global route of the whole top moved the mean of
  the top's own registers by up to 0.08 ns after only a few balance buffers
  changed: the trunks, routed among the signal nets on Metal2 to Metal5, take
  other detours each time.

Taking the extraction's resistance for Metal1 to Metal5 into the estimate
alone (the global-route checkpoint read again) brought the lanes within
0.08 ns of the routed arrivals but put the top's own registers 0.074 ns
early, which the platform's values, made for short nets, had come close to.
It was not kept.

Trials
------

Every trial has the tree stage's new last round (``tree_stage_final`` in
``flow/bungay_ed/cts.tcl``): once repair has run and the cells are legal, it
routes the whole top globally again, reads the arrivals afresh and mends
each lane that is outside its window (a lead of 0.1 ns over the top's mean,
within 0.05 ns) by one buffer more or less or its last buffer in another
size, up to eight rounds, and its last reading is the stage's estimate. The
trials differ in the trunk layers (the clock nets that reach no register or
macro) and in the longest wire between two cells of the tree. "Own spread"
is how far the mean of the top's registers moved over the rounds.

========================  ==========  ===========  =====================  =====  ============
Trunks, tree distance     Own spread  Rounds       Estimate - routed      Trim   Utilization
========================  ==========  ===========  =====================  =====  ============
Metal2 up, none           0.11 ns     6            own -0.121, lanes      2      54.3%
                                                   -0.07 to -0.04 ns
Metal4 up, none (1)       0.06 ns     not settled  n/a                    n/a    n/a
                                      in 8
Metal2 up, 400 um (1)     0.09 ns     5            own +0.109, lanes      0      54.7%
                                                   +0.09 to +0.13 ns
Metal4 up, 600 um         0.11 ns     8, three     own -0.207, lanes      4      56.4%
                                      lanes out    -0.07 to -0.03 ns
Metal3 up, 400 um         0.14 ns     6, two out   own -0.136, lanes      0      54.9%
                                                   -0.25 to -0.07 ns
Metal4 up, 400 um (kept)  0.06 ns     5            own -0.024, lanes      0      54.7%
                                                   +0.016 to +0.037 ns
========================  ==========  ===========  =====================  =====  ============

Rows marked (1) ran the first version of the last round, which added only
buf_4 cells and resized none where one more overshot. An earlier build of
the kept settings with that first version gave estimates within 0.042 ns of
the routed arrivals,
but added one buf_4 trim to each lane and ended at 55.1%, over the top's
band: the routed trim then took only buf_4 steps of about 0.14 ns against a
window of 0.1 ns. The trim now tries buf_4, buf_2, buf_1 and buf_8 and
takes the one that brings the lane nearest the target, or none. With r20's
trunks and the first version, the last round's estimate had come within
0.026 ns of the routed top and 0.016 to 0.091 ns of the lanes; the second
version, on the same trunks, missed the top by 0.121 ns. With trunks on the
lower layers the outcome follows the round-to-round spread, not the rule.

Kept: trunks on Metal4 to TopMetal2, where the platform's resistance is
within 1.6 times the extraction's and the trunks cross the strip without
the detours of the crowded lower layers, and a tree cell at least every
400 um (``clock_buffer_distance``), so that no lane clock gate hangs on a
millimetre of wire.

Result
------

=========================  ========  ========  ========  ========  ========
Kept settings (ns)         own       lane 0    lane 1    lane 2    lane 3
=========================  ========  ========  ========  ========  ========
tree stage, last round     2.847     2.774     2.806     2.776     2.758
routed, extracted          2.871     2.738     2.787     2.739     2.742
estimate - routed          -0.024    +0.036    +0.019    +0.037    +0.016
lead over the mean         n/a       0.133     0.084     0.132     0.129
=========================  ========  ========  ========  ========  ========

The tree stage's estimates come within 0.04 ns of the routed arrivals for
the top's registers and every lane, and every lane ends inside its window
(a lead of 0.05 to 0.15 ns), so the routed repair adds no trim buffer. Lane
1 stayed 0.059 ns late in the tree stage's last round, just outside its
window, in the nearest state that its rounds had read (one buf_8); routed,
it leads by 0.084 ns.

In the flat timing of this layout at 7.5 ns (sign-off's extraction and the
platform's Liberty, ``make flat-timing GRADE=133`` on sign-off runs of the
slack and electrical checks alone), the top's own registers arrive at 2.659
ns on average and the lanes' at 2.606, 2.648, 2.609 and 2.607 ns, 0.011 to
0.053 ns ahead; the worst port register is 0.127 ns from the top's mean
against the rule's 0.5 ns. Setup is +0.082 ns at 7.5 ns and +0.890 ns at
8.333 ns, hold +0.051 ns. The trunks on the upper layers made the tree
0.2 ns shorter (own mean 2.871 ns routed, against 3.068 ns in r20), and
the top's cells grew from 332,995 to 334,657 um2 (54.7% of the free core,
0.3 points under the band's limit). Run r22 signs this layout off.
