r24: release 2.0 signed off at 120 and 133 MHz
==============================================

A fresh clone of commit 50ba055 into an empty build folder ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff`` (the flow at its default of
eight threads; 5,981 s in all), then ``signoff run signoff/NAME.toml
--release -j 8`` on ``ed_lane``, ``ed_lane_133``, ``bungay_ed`` and
``bungay_ed_133`` in that order, then ``make handoff``. Commit 50ba055 holds
the testbench with the correction of the log test's snapshot check (design
review R15), as its trial on a copy (run r23) wrote it, and ``tb/pending``
holds no row. Between commit 702ae81 (run r22) and commit 50ba055 no RTL,
constraint or flow file changed; the commits between them add the proof of
the snapshot bank, the snapshot-gap fault cases and the testbench.

The layouts
-----------

Every layout file came out the same as in run r22 (md5 against run r22's
kept build):

===============================  ==========  ==========
File                             r24         r22
===============================  ==========  ==========
``ed_lane`` final DEF            642c6a23    642c6a23
``bungay_ed`` final DEF          5f700c6b    5f700c6b
``ed_lane`` final netlist        c406d6e9    c406d6e9
``bungay_ed`` final netlist      149fd049    149fd049
``ed_lane`` GDS                  0c56aee4    0c56aee4
``bungay_ed`` GDS                b468bdbf    b468bdbf
``ed_lane`` SPEF                 8eefde62    8eefde62
``bungay_ed`` SPEF               a34ac4f9    a34ac4f9
``ed_lane`` LEF                  0f65625b    0f65625b
``ed_lane`` slow Liberty         ce9583be    ce9583be
``ed_lane`` typical Liberty      b3ead387    b3ead387
``ed_lane`` fast Liberty         e4ae0a8f    e4ae0a8f
===============================  ==========  ==========

The design is the same, and the flow repeats exactly at a fixed thread
count, so the same layouts were expected. Pictures of the final layouts:
``r24_lane_final.png`` and ``r24_top_final.png`` (``make LEVEL-picture``,
scaled down).

Sign-off
--------

=================  ==================================  ======  ===================================
Configuration      ``make signoff``                    Time    ``--release``
=================  ==================================  ======  ===================================
``ed_lane``        SIGNOFF PASS, 29 checks, recorded   566 s   SIGNOFF PASS, 30 checks, 493 s
``bungay_ed``      SIGNOFF PASS, 30 checks, recorded   739 s   SIGNOFF PASS, 31 checks, 751 s
``ed_lane_133``    SIGNOFF PASS, 29 checks, recorded   603 s   SIGNOFF PASS, 30 checks, 481 s
``bungay_ed_133``  SIGNOFF PASS, 30 checks, recorded   698 s   SIGNOFF PASS, 31 checks, 788 s
=================  ==================================  ======  ===================================

Nothing is pending in any configuration: ``tb/pending`` is empty, and
``lock`` passes in each run (0 of 13 locked files changed). ``--record``
rewrote ``runs/signoff.csv`` for all four with the same figures as run r22,
since the figures that it records (timing, area, power, cells, bench
figures) are those of the same layouts and the same bench runs. The script's
verdict::

  signoff: PASS

Excerpts of the four reports (``make signoff``; paths shortened)::

  signoff 1.6d: ed_lane (block, ihp-sg13g2); logs in build/signoff/ed_lane
  PASS  slack        63 of 63 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 207 s
  PASS  lvs          10 of 10 items passed, 260 s
  PASS  power        3 of 3 items passed, 312 s
  PASS  bench        15 of 15 items passed, 388 s
  PASS  ir           2 of 2 items passed, 420 s
  PASS  gatesim      24 of 24 items passed, 429 s
  PASS  drc          3 of 3 items passed, 468 s
  PASS  mutants      2 of 2 items passed, 562 s
  SIGNOFF PASS ed_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  signoff 1.6d: bungay_ed (block, ihp-sg13g2); logs in build/signoff/bungay_ed
  PASS  bench        16 of 16 items passed, 153 s
  PASS  slack        66 of 66 items passed, 212 s
  PASS  coverage     3 of 3 items passed, 364 s
  PASS  power        4 of 4 items passed, 386 s
  PASS  ir           2 of 2 items passed, 462 s
  PASS  lvs          11 of 11 items passed, 472 s
  PASS  gatesim      24 of 24 items passed, 489 s
  PASS  drc          3 of 3 items passed, 589 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 735 s
  SIGNOFF PASS bungay_ed: 30 passed; not applicable: frozen, rebuilt, faults, record

  signoff 1.6d: ed_lane_133 (block, ihp-sg13g2); logs in build/signoff/ed_lane_133
  PASS  bench        15 of 15 items passed, 156 s
  PASS  slack        63 of 63 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 204 s
  PASS  lvs          10 of 10 items passed, 292 s
  PASS  power        3 of 3 items passed, 369 s
  PASS  gatesim      24 of 24 items passed, 442 s
  PASS  ir           2 of 2 items passed, 450 s
  PASS  drc          3 of 3 items passed, 561 s
  PASS  mutants      2 of 2 items passed, 600 s
  SIGNOFF PASS ed_lane_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  signoff 1.6d: bungay_ed_133 (block, ihp-sg13g2); logs in build/signoff/bungay_ed_133
  PASS  bench        16 of 16 items passed, 83 s
  PASS  slack        66 of 66 items passed, 149 s
  PASS  coverage     3 of 3 items passed, 152 s
  PASS  power        4 of 4 items passed, 364 s
  PASS  ir           2 of 2 items passed, 432 s
  PASS  lvs          11 of 11 items passed, 443 s
  PASS  gatesim      24 of 24 items passed, 461 s
  PASS  drc          3 of 3 items passed, 515 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 694 s
          note: survivor 97 (control): rtl/ed_loader.sv:108: '!issue' stuck at 1 in '!issue && (pending & ~bus_done) == 4'b0', in the logic of u_loader.step_done
          note: survivor 98 (control): rtl/ed_snapshot.sv:125: 'word == 3'(k)' stuck at 1, in the logic of u_snapshot.gen_lane[2].gen_word[3].word_enable
  SIGNOFF PASS bungay_ed_133: 30 passed; not applicable: frozen, rebuilt, faults, record

``--release`` adds the ``record`` check, which compared each run's figures
with ``runs/signoff.csv`` (28 items at each lane, 29 at each top) and
passed. At a release the sign-off command runs the kit's main DRC rules
only, at the lane too, since each level has over 10,000 cells; ``make
signoff`` ran the lane's extra rules as well. Excerpts of the four release
reports::

  signoff 1.6d: ed_lane (block, ihp-sg13g2); logs in build/signoff/ed_lane
  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 377 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 488 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS ed_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff 1.6d: ed_lane_133 (block, ihp-sg13g2); logs in build/signoff/ed_lane_133
  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 335 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 477 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS ed_lane_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff 1.6d: bungay_ed (block, ihp-sg13g2); logs in build/signoff/bungay_ed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 551 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 747 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS bungay_ed: 31 passed; not applicable: frozen, rebuilt, faults

  signoff 1.6d: bungay_ed_133 (block, ihp-sg13g2); logs in build/signoff/bungay_ed_133
  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 582 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 783 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS bungay_ed_133: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

================================================  ===========================  ===========================
Figure                                            120 MHz                      133 MHz
================================================  ===========================  ===========================
lane setup / hold (ns)                            +0.965 / +0.110              +0.157 / +0.110
top setup / hold (ns)                             +0.890 / +0.051              +0.082 / +0.051
flat setup / hold (ns), every mode and corner     +0.890 / +0.051              +0.082 / +0.051
port skew, lane / top / flat (ns)                 0.047 / 0.097 / 0.127        the same
lane power at full load (sign-off)                14.39 mW                     15.98 mW
top power at full load (sign-off)                 62.11 mW                     68.98 mW
power at full load, estimate (typical)            62.34 mW                     69.25 mW
all lanes disabled, share of cell power           8.46% (5.15 of 60.90 mW)     8.45% (5.72 of 67.64 mW)
one lane comparing, share of cell power           26.33% (16.03 mW)            26.32% (17.81 mW)
flip-flops behind clock gates                     97.70% (11,989 of 12,271)    the same
SRAM enables of disabled lanes                    0 of 8, 0 of 6               0 of 8, 0 of 6
static drop at full load, lane / top              0.099% / 0.506%              0.110% / 0.562%
static drop at 1.25 times full load (handoff)     VDD 0.757%, VSS 0.679%       VDD 0.841%, VSS 0.755%
utilization, lane / top                           50.8% / 54.7%                the same layout
die area, lane / top (um2)                        921,800 / 5,186,031          the same
cells, synthesized: lane / top / all levels       13,930 / 10,205 / 65,925     the same
logic cells at all levels (``all_levels_cells``)  62,186                       the same
spare cells, lane / top                           180 (1.10%) / 162 (1.04%)    the same
farthest point from a spare group, lane / top     138.2 / 132.0 um             the same
scan chains                                       19 of 635 to 638, 1 of 93    the same
memory BIST, cycles to ``mbist_done``             5,152                        5,152
================================================  ===========================  ===========================

All timing, power, area and layout figures equal run r22's. Flat arrivals
of ``clk_core`` (mean over each group of registers, slow / fast): the top's
own 2.659 / 1.136 ns, ``u_lane0`` 2.606 / 1.132, ``u_lane1`` 2.648,
``u_lane2`` 2.609, ``u_lane3`` 2.607 ns at the slow corner, as in run r22.

Mutants and coverage
--------------------

=================================  ================  ================  ==================
Figure (bar)                       120 MHz           133 MHz           run r22 (120 MHz)
=================================  ================  ================  ==================
lane mutants, all (85%)            100%, 30 of 30    100%, 30 of 30    100%
lane mutants, control (70%)        80%, 16 of 20     80%, 16 of 20     75%
top mutants, all (85%)             100%, 30 of 30    100%, 30 of 30    93%
top mutants, control (70%)         90%, 18 of 20     90%, 18 of 20     90%
lane lines / branches (90%)        100% / 99.17%     100% / 99.17%     100% / 99.2%
top lines / branches (90%)         99.27% / 98.96%   99.27% / 98.96%   99.3% / 98.8%
=================================  ================  ================  ==================

The survivors are the same at both grades: in the lane, the four control
mutants that run r23 shows equivalent at the block's ports (98, 101, 104,
109); in the top, the loader's ``!issue`` stuck at 1 (97), which only
acknowledges a load to no accepted lane sooner, and lane 2's word 3 enable
of the snapshot bank stuck at 1 (98), which only the proof of the snapshot
bank kills. Run r23 gives each argument. These are the figures that run r23
measured on its copy.

The snapshot gap
----------------

From the sign-off bench's log test (``test=log,seed=7``): each of the four
configurations' folders holds twelve logs of it (bench, gatesim, coverage
and mutants), and all twelve give these lines at the configuration's clock:

==========================================  ============================  ============================
R7 line                                     8.333 ns                      7.5 ns
==========================================  ============================  ============================
first SNAP_TIME from the TIME_LO write      7,233 in 7,217 to 7,276       7,866 in 7,848 to 7,912
snapshot gap                                2,470 in 2,431 to 2,507       2,576 in 2,536 to 2,616
second SNAP_TIME from the TIME_LO write     9,703 in 9,686 to 9,745       10,442 in 10,424 to 10,488
==========================================  ============================  ============================

``make gap-faults``, run by ``make signoff`` at each grade (73 and 60 s),
passed: the log test at both clocks in the project's simulator (gap 2,472
in 2,433 to 2,510 at 8.333 ns, 2,576 in 2,536 to 2,616 at 7.5 ns; at
8.333 ns its figures lie two or three cycles off the sign-off bench's, a
difference whose cause was not looked into), and each of the four faults
failed on the gap at both clocks.

Project checks
--------------

Every check of ``make signoff`` passed at both grades: flat timing in every
mode and corner (162 and 168 s), the snapshot-gap fault cases, the
spare-cell checks and their fault case, the pin table's fault case, power of
the three workloads with the ratios, clock gates, SRAM enables and reads
with their fault cases (1,456 and 1,287 s), the floorplan checks of both
final layouts, the TopMetal2 rule and the scan, reset and memory BIST
simulations of the final netlists.

Hand-off
--------

``make handoff`` (144 s) then handed over the views once, the constraints of
each grade and mode, and both grades' reports (88 files in its manifest),
the memory BIST, scan shift and reset simulations of the final netlists
among them. Its static drop at 1.25 times full load, the sum of both levels'
drops on each rail::

  120: summary: IR within: VDD 0.7569%, VSS 0.6792% of 2% at 1.25 x full load
  133: summary: IR within: VDD 0.8408%, VSS 0.7547% of 2% at 1.25 x full load


Not covered: the kit's extra DRC rules and metal density at the top, as in
every release; power at corners other than typical.
