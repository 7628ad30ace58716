Run r32: placed trial of the long-pattern configuration
=======================================================

The 128k RTL (``ed_lane_128k`` and ``bungay_ed_128k`` of commit 83685cb)
was synthesized and placed at 120 MHz with scan flops, clock
gates and the clock tree, before the layout is judged. Both levels took
release 3.0's flow through the tree stage, on release 3.0's constraints at
8.333 ns, the slow corner with 5% OCV and 0.25 ns of setup uncertainty. The
lane went on to its final stage and views, which the top reads; the top was
routed too, to measure its growth. Figures are the flow's, on placement
estimates at the tree stage unless a line says otherwise. A fresh clone of
this record's commit into an empty build folder gave the same tree-stage
DEFs, df6d7b6d (lane) and ba02ad11 (top).

Cells and outline
-----------------

Synthesis gives 14,132 cells in the lane (14,130 and the two 1024x64 banks)
against 14,100 planned, and 9,817 in the top with the lane's slow view
(9,740 with the lanes as black boxes without views) against 9,800.

The lane places rows beside its banks, 7.56 um from them, and the outline
solver takes, of the lane widths whose top lies within 2.4:1 to 2.6:1, the
one whose top the floorplan check will read nearest 54%. It plans both
levels with the share of cells that placement adds (spare cells and their
ties, 1.012 in the lane and 1.013 in the top, run r30), and the lane's die
reaches up to the top's next row over the lane's halo, since a sliver of
rows left there took up to a point from the strip. Of 86 widths in the band
it took:

======================  =========================  ===============================
Figure                  ``ed_lane_128k``           ``bungay_ed_128k``
======================  =========================  ===============================
outline                 929.76 x 1,234.80 um       3,881.28 x 1,583.82 um, 2.451:1
die area (goal)         1,148,068 um2 (1,210,000)  6,147,249 um2 (6,460,000)
rows                    about 64 um beside banks   strip 249.48 um (66 rows)
placed utilization      50.0% (band 49 to 51)      54.1% (band 53 to 55)
channels                                           27.84 um
scan chains             4 of 555 flops             19 of 642 to 643, and 93
======================  =========================  ===============================

``make ed_lane_128k-floorplan-check bungay_ed_128k-floorplan-check`` on the
placed layouts:

.. code-block:: text

   check_floorplan: PASS utilization: 50.0% of 574129 um2 free core area, 264443 um2 of cells at 5_place times 1.085 (target 49 to 51%)
   check_floorplan: PASS die_area: 1148068 um2 (goal under 1210000)
   check_floorplan: PASS grid_layers: supply straps on Metal1, Metal5, TopMetal1 (want Metal1, Metal5, TopMetal1)
   check_floorplan: PASS utilization: 54.1% of 615145 um2 free core area, 282223 um2 of cells at 5_place times 1.180 (target 53 to 55%)
   check_floorplan: PASS ratio: die 3881.28 x 1583.82 um, 2.451:1 (target 2.4 to 2.6)
   check_floorplan: PASS die_area: 6147249 um2 (goal under 6460000)
   check_floorplan: PASS channels: widths 27.84 27.84 27.84 um (at most 30)
   check_floorplan: PASS pin_order: 268 south and 152 north pins against scripts/bungay_ed_pins.txt
   check_floorplan: PASS log_banks: in the north-west and north-east corners
   check_floorplan: PASS taps: 3 TopMetal2 taps a rail on each long edge

Every other item of both levels passed too (keep-outs, macros, pin sides,
routing layers, chains and their balance). ``make floorplan-128k-fault``
failed each of the new items on its fault case, as it must.

Pictures of the placed levels at the tree stage, written by ``STAGE=8_cts
make LEVEL-picture``: ``r32_lane_placed.png`` (the lane's rows beside both
banks) and ``r32_top_placed.png``.

.. image:: r32_top_placed.png

Bank read with its early clock
------------------------------

The 1024x64 reads in 7.70 ns from its clock at the slow corner with the 5%
derate, which leaves nothing against the capture flop's 0.32 ns of setup on
a balanced tree. After the tree, buffers ahead of each bank's capture gate
clock its 64 capture registers ``bank_clock_lead`` (0.6 ns) after the bank:

.. code-block:: text

   tree: u_bank_even.u_macro clocked at 1.595 ns, its capture registers 0.035 ns later, 0.620 ns after 6 buffers ahead of u_pattern.u_even_capture_gate.u_cell
   tree: u_bank_odd.u_macro clocked at 1.596 ns, its capture registers 0.043 ns later, 0.628 ns after 6 buffers ahead of u_pattern.u_odd_capture_gate.u_cell

``make bank-timing`` on the tree stage, after repair and legalization, in
ns:

==========================  =================  ================  ================
Bank, path                  setup, slow        hold, slow        hold, fast
==========================  =================  ================  ================
even, read                  +0.502
even, address               +5.950             +0.342            +0.105
even, enables               +5.749             +0.508            +0.157
even, data and mask         +4.709             +0.229            +0.102
odd, read                   +0.543
odd, address                +6.616             +0.356            +0.115
odd, enables                +6.329             +0.406            +0.112
odd, data and mask          +4.885             +0.250            +0.101
==========================  =================  ================  ================

The banks clock at 1.595 and 1.596 ns and their capture registers at 2.245
to 2.264 ns. With the skew buffers taken out (``make bank-timing-fault``)
the reads miss by 0.049 and 0.010 ns.

Worst paths
-----------

Read afresh from the tree stage's database in the flow's mode (test and
BIST pins free), the worst setup path of each kind at the slow corner and
the worst hold paths at the fast corner, in ns:

.. code-block:: text

   ed_lane_128k setup
   +0.369  north input           lreg_req -> u_registers.lreg_rdata[25]
   +0.465  reset                 rst_n -> u_pattern.u_head_low_gate.u_cell/GATE
   +0.502  bank read             u_bank_even.u_macro/A_DOUT[19] -> u_pattern.captured_even[19]
   +0.556  pointer               u_port.word_valid -> u_pointer.pointer[5]
   +0.949  compare               u_compare.errors_s6[1] -> u_compare.errors_count[46]
   +1.134  search                u_registers.length_step[0] -> u_search.distance_next[0]
   +1.342  front-end input       rx_data[33] -> u_port.word[33]
   +1.534  front-end output      u_port.sync -> sync
   +1.565  scan enable           scan_en -> u_search.hit_group[4]/SCE
   +1.580  port register         u_compare.errors_s6[1] -> u_port.sync
   ed_lane_128k hold, fast: +0.100 (compare, scan shift), +0.101 (bank data in), +0.117 (slip)

   bungay_ed_128k setup
   +0.002  BIST into a lane      u_mbist.test_data -> u_lane3/mbist_data
   +0.589  log bank read         u_log_bank0.u_macro/A_DOUT[20] -> u_event_log.captured[20]
   +0.719  test mode             test_mode -> u_lane3/rst_n
   +0.765  event log             u_event_log.last_grant[0] -> u_event_log.gen_queue[1].u_queue.valid
   +0.781  lane to front end     u_lane2/sync -> lane2_sync
   +0.943  clock-gate enable     u_event_log.gen_queue[2].u_queue.valid -> u_event_log.u_time_gate.u_cell/GATE
   +1.243  bus master            u_loader.issue -> gen_master[0].u_master.lreg_wdata[23]
   +1.342  log bank input        u_mbist.test_data -> u_log_bank1.u_macro/A_BIST_DIN[63]
   +1.425  timestamp             u_timestamp.high[7] -> u_timestamp.high[41]
   +1.450  bus master            u_loader.length[0] -> gen_master[3].u_master.lreg_wdata[2]
   bungay_ed_128k hold, fast: +0.051 (reg_wdata[6] into its holding register), +0.057 (scan_out[17]), +0.074 (lane3_slip)

Both levels are well within 5% of the period (-0.42 ns). The worst path of
the top is the BIST controller's data, from the middle of the strip to lane
3's north pin at the east end, 3.9 mm of die against release 3.0's 3.6 mm.

Routed stages
-------------

The lane routed without router markers, antenna or wiring faults and ended
at 50.8% (291,725 um2, slow setup +0.61 ns, fast hold +0.08 ns). The top
routed clean too and ended at 54.9% (337,409 um2, +0.21 and +0.05 ns). From
the scan netlist to the routed layout the lane grew by 1.121 and the top by
1.213, against the 1.085 and 1.18 of release 3.0's plan: the taller lane has
642 clock buffers against 536 and 355 hold buffers against 172.

What the layout will change
---------------------------

- The outline is solved again with this run's growth (lane 1.121, top
  1.213) and the top's netlist with its lane views (278,278 um2). Tried
  privately, that gives a lane of 932.16 x 1,249.92 um and a top of 3,890.88
  x 1,602.72 um (2.428:1, die areas 1,165,124 and 6,235,989 um2), with a
  strip one row higher, so that the routed top comes nearer 54% than 54.9%.
- The BIST data path into lane 3 (+0.002 ns) gets room from the layout's
  repair, or a register in the strip's east band if it does not.
- The 128k's own pin-view table, taken from its first closed layout, and
  sign-off's taps in ``signoff/bungay_ed_128k.toml`` follow the new
  outline.

Release 3.0 is unchanged: ``ed_lane`` and ``bungay_ed`` rebuilt through the
final stage after each change and after the merge of the parameterized RTL
gave every checkpoint DEF, the synthesized and final netlists of run r30,
with final DEFs 36a414f8 and abc091b7.

Not checked in this run: full sign-off of either 128k level (only
``--early``, which passes on both levels' placed DEFs and synthesized
netlists), timing by sign-off mode and with extracted parasitics, flat
timing of the top with its lanes, power, drop, DRC and LVS, and the 128k
testbench, which waits for the parameterized testbench. The release 3.0
top's ``pin_table`` item fails on its placed layout (5_place), where the
scan outputs' nets still carry their flops' names; it passes on the final
layout, where it is run.
