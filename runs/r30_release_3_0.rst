Run r30: release 3.0 signed off at 120 and 133 MHz
==================================================

In run r30 a fresh clone of commit c581e33 into an empty build folder ran
``SIGNOFF_JOBS=6 SIGNOFF_RECORD=1 make signoff`` (9,435 s). It built both
levels of release 3.0 (lane, views, top), signed off ``ed_lane``,
``bungay_ed``, ``ed_lane_133`` and ``bungay_ed_133`` and ran every project
check at both grades. ``signoff run --release`` ran on each of the four
once its sign-off in ``make signoff`` had ended, beside the checks and each
lane ahead of its top, and ``make handoff`` then handed release 3.0 over. A first pass of
the same sign-off in the working build, on the same layouts (final DEFs
36a414f8 and abc091b7, equal to the byte), had failed the power breakdown of
the workload at 120 MHz: bus master 3's row, 99 nW in all, came 1 nW short
of its total in the parts printed to 1 nW, 1.01% of the row. Commit c581e33
lets a row's parts differ from its total by their rounding, and adds the
coarse gates' directed tests to ``make signoff``; run r30 is the sign-off of
that commit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Notes
   * - ``ed_lane``, ``bungay_ed``
     - PASS, 29 and 30
     - PASS, 30 and 31
     - 8.333 ns
   * - ``ed_lane_133``, ``bungay_ed_133``
     - PASS, 29 and 30
     - PASS, 30 and 31
     - 7.5 ns

The lock was compared in every run, and nothing is pending. Every project
check passed at both grades (54 steps of ``make signoff`` with the builds and sign-offs): flat
timing in every mode and corner, capture timing, the four-state run, the
snapshot-gap fault cases, the gate proofs, the coarse gates' directed tests
and their mutants, the spare-cell, pin-view, floorplan and TopMetal2 checks,
power of the three workloads with the ratios and release 3.0's targets,
clock gates and SRAM enables, the power breakdown, and the scan, reset and
memory BIST simulations of the final netlists, each with its fault cases.
The final DEFs are 36a414f8 (lane) and abc091b7 (top).

Trial of the gated RTL
----------------------

The gated RTL (commit d175fa8) was synthesized and placed in the top's fixed
outline before the layout was judged. The floorplan check read the placed
trial at 54.0% (279,920 um2 of cells at placement times 1.18) in the band
of 53 to 55%. The trial was then carried through the tree and routing,
since both levels reach a final database in minutes here:

==========================================  ==============  ==============  ==============
Top, flow figures at 7.5 ns                 release 2.1     trial           release 3.0
==========================================  ==============  ==============  ==============
Tree latency at the tree stage (ns)         1.23 to 2.55    1.93 to 3.25    1.42 to 2.64
Top's registers, mean arrival routed (ns)   2.85            4.13            3.13
Clock tree cells (um2)                      12,980          21,412          15,352
Hold cells (um2)                            3,591           7,298           7,495
Worst setup slack, final stage (ns)         +0.04           -0.05           +0.08
Utilization                                 54.7%           55.4%           54.5%
==========================================  ==============  ==============  ==============

The trial's tree kept to the buffer families alone (the tree builder's
message CTS-0934), and its balance put delay chains on every ungated branch
(the log banks' clock went through nine extra buffers to 3.85 ns), so the
trial missed the band's ceiling. Its power at 133 MHz, on its routed
netlist with the testbench's activity (``make power GRADE=133``), already
met the targets: lanes disabled 3.7251 mW (release 2.1 5.7160 mW, -34.8%),
one lane comparing 16.8196 mW, full load 67.1487 mW. The 120 MHz grade was
estimated on the same trial later, from a fresh clone of d175fa8 (the
trial's layout again, final DEF 332e6974): lanes disabled 3.3602 mW
(release 2.1 5.1544 mW, -34.8%), one lane 15.1450 mW, full load 60.4454 mW.

Three changes followed from the trial's tree and paths:

- The tree builder is given inverters as well as buffers (``tools/tools.mk``).
- The eight coarse gates hang on a root buffer of their own beside
  ``clk_core`` (``tree_root_gates``), placed 60 um inside the port, so the
  tree reaches them at 0.8 to 1.8 ns and the units behind them land with
  the top's other registers.
- The lanes' ``sync`` and ``slip`` get 1.8 ns from the lane's clock (output
  budget 5.7 ns, in the lane's SDC and both configurations): the new lane
  gave 1.89 ns to ``sync``, and the top's hold repair delays both on their
  way out, so they missed the top's budget by up to 0.157 ns.

The lane balance needed more rounds (12), the log banks' read more capture
skew buffers (up to 6), and area recovery starts at 0.05 ns of slack. A
hold margin of 0.03 ns instead of 0.05 ns was tried and gave 54.8%, so it
was not kept.


Idle power before and after
---------------------------

``make power-breakdown`` on the final netlists, the testbench's
``power_all_disabled`` run, typical corner, the top by unit (each coarse
gate's own cells and tree share with its unit) in mW at 120 MHz, against
run r29 on release 2.1:

=================================  ===========  ===========
Top unit, lanes disabled           release 2.1  release 3.0
=================================  ===========  ===========
event log with its queues          1.223        0.217
loader                             0.498        0.048
memory BIST, its synchronizer      0.487        0.098
snapshot bank                      0.410        0.062
bus masters (four)                 0.319        0.230
spare flops                        0.386        0.641
register file                      0.160        0.249
gate control                       0.111        0.157
timestamp                          0.110        0.124
register bridge, core side         0.095        0.139
register port (``clk_reg``)        0.070        0.058
log banks                          0.122        0.147
lane clock gates                   0.068        0.181
reset synchronizers                0.031        0.047
rest (front-end inputs, ties)      0.143        0.202
**top**                            **4.234**    **2.599**
=================================  ===========  ===========

By part, the top at 120 MHz: the tree up to the gates 2.213 mW before and
1.663 mW after (own 0.456 and 0.322, shared 1.757 and 1.341), the gate cells
0.158 and 0.034, ungated flops 1.427 and 0.399, gated flops 0.169 and 0.172,
logic 0.176 and 0.241, the banks' standby 0.085 and 0.085. At 133 MHz the
top drew 2.880 mW (release 2.1: 4.695). Each lane drew 0.248 mW at 120 MHz
(0.253 before) and 0.274 mW at 133 MHz (0.280 before), nearly all of it the
front end's data at the port registers.

The units that keep the ungated clock now carry the tree that the gated
ones left: their shares of the shared tree grew, so the spare flops, the
register file, the gate control, the bridge and the lane gates cost more
than before. The spare flops, 27 sinks on ``clk_core`` with nothing to
clock, are now the top's largest idle unit (0.641 mW). No enable was added
to ungated flops or lane gate trunks: the breakdown of run r29 put both
under 3% of the idle power.

Power and targets
-----------------

``make power-checks`` (typical corner, estimates), standard-cell power:

======================================  ==================  ==================  ==================
Figure                                  release 2.1 (r28)   release 3.0, 120    release 3.0, 133
======================================  ==================  ==================  ==================
lanes disabled                          5.1544 / 5.7160 mW  3.4994 mW (-32.1%)  3.8787 mW (-32.1%)
lanes disabled, share of full load      8.46% / 8.45%       5.85%               5.84%
one lane comparing                      16.0355 / 17.8064   15.2706 mW (-4.8%)  16.9582 mW (-4.8%)
one lane, share of full load            26.33% / 26.32%     25.53%              25.52%
full load                               60.8975 / 67.6451   59.8207 mW (-1.8%)  66.4520 mW (-1.8%)
flops behind clock gates                97.70%              99.33%              99.33%
======================================  ==================  ==================  ==================

Every target of release 3.0 is met at both grades: at most 3.8658 and
4.2870 mW with the lanes disabled, and no more than release 2.1 with one
lane comparing and at full load. No SRAM of a disabled lane was enabled.

Static drop at 1.25 times full load, both levels added, from ``make
handoff`` (88 files in its manifest): VDD 0.7506%, VSS 0.6648% at 120 MHz and VDD 0.8339%, VSS 0.7385% at
133 MHz, each against 2% (release 2.1: VDD 0.757%, VSS 0.679% and VDD
0.841%, VSS 0.755%).

Timing
------

Sign-off's figures (slow corner with 5% OCV for setup, both corners for
hold), against release 2.1 and its floors (release 2.1 less 0.05 ns):

===========================  ==============  ==============  ==============
Level and grade              release 2.1     floor           release 3.0
===========================  ==============  ==============  ==============
lane setup, 120 MHz          +0.966 ns       +0.916 ns       +0.984 ns
lane setup, 133 MHz          +0.158 ns       +0.108 ns       +0.176 ns
lane hold                    +0.110 ns       +0.060 ns       +0.100 ns
top setup, 120 MHz           +0.890 ns       +0.840 ns       +0.963 ns
top setup, 133 MHz           +0.082 ns       +0.032 ns       +0.155 ns
top hold                     +0.051 ns       +0.001 ns       +0.058 ns
===========================  ==============  ==============  ==============

Flat timing (``make flat-timing``, both netlists with every lane's
parasitics, every mode and corner): setup +0.963 ns at 120 MHz and +0.155 ns
at 133 MHz, hold +0.058 ns, both on the register port's inputs at the fast
corner. The port registers lie within 0.252 ns of their mean clock arrival
(the top's own ``clk_core`` port registers at the slow corner, against 0.127
ns in release 2.1 and a limit of 0.5 ns); within a lane, 0.080 ns.

The coarse gates' clock-gating setup at 7.5 ns (``make gate-timing``): the
gates see the clock at 1.29 to 2.03 ns with placement estimates after the
tree and at 1.49 to 2.36 ns routed, and their enables meet it with 3.09 to
4.53 ns and 3.26 to 4.02 ns to spare. Sign-off times them in every mode at
both grades.

Capture (``make capture-timing``, both clocks at 40 ns, flat): setup
+25.812 ns, hold +0.181 ns at the slow corner and +0.001 ns at the fast
one, the last on ``mbist_en`` into its synchronizer's first stage, over
26,690 endpoints.

Floorplan, spares and scan
--------------------------

Utilization 50.6% in the lane (band 49 to 51%) and 54.5% in the top (53 to
55%, release 2.1: 50.8% and 54.7%). Spare cells: 180 in the lane (1.10%)
and 162 in the top (1.07%), every point of the rows within 139.0 and
133.5 um of a complete group. Scan: lane chains of 549, 549, 549 and 548
flops, the top's 19 ``clk_core`` chains 634 to 636 and the ``clk_reg``
chain 93, a full load of 636 shift cycles. Ports, pins, both outlines, the
SRAMs' places and the TopMetal2 taps equal release 2.1's
(``make pin-views-check``: 709 items equal).

Function, mutants and coverage
------------------------------

Every locked test passes at both grades, in sign-off's bench and on the
final netlists (its gate-level runs). Sign-off's mutants and coverage, the
same at both grades: lane 100% of all and 80% of control mutants, lines
100% and branches 99.18%; top 100% and 90%, lines 99.27% and branches
98.96%. The six survivors are release 2.1's: four lane control mutants
equivalent at the lane's ports (98, 101, 104, 109), the loader's
``!issue`` stuck at 1 (97), which the interface leaves free, and lane 2's
word 3 enable of the snapshot bank stuck at 1 (98), which only the
snapshot bank's proof kills. None of sign-off's draws fell on the coarse
gates' logic.

The coarse gates' logic: ``make gate-proof`` proves every gate's rule with
all inputs free, and each of the 33 listed enable terms, removed, fails its
proof. Of the 77 hand mutants of ``make gate-mutants`` (each term removed,
each enable stuck at 1 and stuck closed but for reset), the locked tests
catch 44 at both grades; the directed tests of ``tests/gate_tests`` catch 10
of the 13 that change function and survive the locked tests. The survivors:
eight enables stuck at 1, which only clock a unit every cycle (power alone,
listed); eight reset terms removed, which matter only for a reset that has no
falling edge from random values; four terms that never hold their gate open
alone in the full design; and the log's ``dropped``, ``swap_pending`` and
``active_end`` terms, which never hold the gate open alone either, by a
reading of the RTL cycle by cycle, not by proof.

The four-state run of the locked tests (``make four-state``) passes at both
grades with the ``search`` run at 8.333 ns as its one listed miss, a fault of
the harness (design review R29); ``tests/cases/search_relock.patch`` mends
it.

Not run or not checked: the kit's extra DRC rules and metal density at the
top (main rules only, as in every release); power and drop at corners other
than typical; the trial's power estimated before the layout was judged at
133 MHz only, and at 120 MHz after it.
