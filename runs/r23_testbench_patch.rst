r23: trial of the testbench patch for the lock
==============================================

Release 2.0 is open at 133 MHz on one check of the locked testbench, the log
test's bound of 2,500 ``clk_core`` cycles between two snapshots (run r22,
design review R15). ``patches/testbench.patch`` of commit 5aee655 replaces
that bound by brackets from the harness's own count of core cycles, and adds
checks for mutants that the locked testbench left alive. This run tried it on
a copy of the project outside the checkout, with no lock beside it: the
tracked files of commit 5aee655 with the patch applied, and a build folder
holding run r22's layouts (final DEFs md5 642c6a23 for the lane and 5f700c6b
for the top, netlists md5 c406d6e9 and 149fd049; pictures
``r22_lane_final.png`` and ``r22_top_final.png``). ``tb/``, ``model/`` and
``tb/pending`` of the checkout are unchanged and equal the lock.

Sign-off checks on the copy
---------------------------

``signoff run signoff/NAME.toml --only bench,gatesim,coverage,mutants`` for
each configuration, the four side by side with 3 or 4 cores each. A release
run cannot take ``--only``, so the figures are held to the release bars below
by hand.

=================  =========  ================  ========  =========  =========
Configuration      bench      gatesim           coverage  mutants    Time
=================  =========  ================  ========  =========  =========
``ed_lane``        PASS 15    PASS, 24 of 24    PASS      PASS       657 s
``bungay_ed``      PASS 16    PASS, 24 of 24    PASS      PASS       740 s
``ed_lane_133``    PASS 15    PASS, 24 of 24    PASS      PASS       686 s
``bungay_ed_133``  PASS 16    PASS, 24 of 24    PASS      PASS       763 s
=================  =========  ================  ========  =========  =========

Each verdict line read ``SIGNOFF PARTIAL NAME (not signed off): 4 passed``.
Gatesim ran the twelve runs on the synthesized and the final netlist, each
from three random starts and from all ones.

=====================================  ================  ================
Figure (bars: 85% and 70%, 90%)        run r22           run r23
=====================================  ================  ================
lane mutants, all / control            100% / 75%        100% / 80%
top mutants, all / control             93% / 90%         100% / 90%
lane coverage, lines / branches        100% / 99.2%      100% / 99.17%
top coverage, lines / branches         99.3% / 98.8%     99.27% / 98.96%
=====================================  ================  ================

The figures are the same at 7.5 ns as at 8.333 ns. Run r22 measured neither
at 7.5 ns, where the log test failed.

The snapshot gap against its bracket
------------------------------------

From the bench's log run, ``+test=log +seed=7``; every gatesim start of that
run printed the same gap and bracket::

  8.333 ns: R7: snapshot gap: 2470 cycles, bracket 2431 to 2507
  7.5 ns:   R7: snapshot gap: 2576 cycles, bracket 2536 to 2616

==========================================  ===============  ===============
Count                                       8.333 ns         7.5 ns
==========================================  ===============  ===============
SNAP_TIME gap (bracket)                     2,470 (2,431 to  2,576 (2,536 to
                                            2,507)           2,616)
first SNAP_TIME from the TIME_LO write      7,233 (7,217 to  7,866 (7,848 to
                                            7,276)           7,912)
second SNAP_TIME from the TIME_LO write     9,703 (9,686 to  10,442 (10,424
                                            9,745)           to 10,488)
==========================================  ===============  ===============

The gap's bracket is 76 and 80 cycles wide, against 2,000 for the bound that
it replaces, and its ends lie 37 to 40 cycles from the gap. The lower
bound of 500 cycles stays. The patch removes one line's bound and loosens
nothing else: ``timestamp - first_time < 500 + 2000`` in the R7 part of
``test_log``, because it is a figure of the test's own traffic at one clock
ratio and not a property of the design.

Fault cases
-----------

``make tb-patch`` on commit 5aee655 (in the project's simulator, four states)
ran the patched log test at both clocks and each fault case at both clocks.
Every fault run failed and reported the gap outside its bracket:

==============================  ==============================  ==============================
Fault                           8.333 ns                        7.5 ns
==============================  ==============================  ==============================
timestamp held while the core   gap 1,475, bracket 2,433 to     gap 1,592, bracket 2,536 to
side of the crossing is busy    2,510; 1,327 errors             2,616; 1,349 errors
timestamp at half rate          gap 1,236, bracket 2,433 to     gap 1,288, bracket 2,536 to
                                2,510; 1,441 errors             2,616; 1,459 errors
brackets shifted up 41 cycles   gap 2,472, bracket 2,474 to     gap 2,576, bracket 2,577 to
                                2,551; 3 errors                 2,657; 3 errors
brackets shifted down 41        gap 2,472, bracket 2,392 to     gap 2,576, bracket 2,495 to
cycles                          2,469; 1 error                  2,575; 1 error
==============================  ==============================  ==============================

The gaps of the first two faults lie between 500 and 2,500 cycles, so the
bound that the patch removes would have passed both. With the timestamp
faults the log's entries fail against the model too (the other errors). The
brackets shifted up also put both SNAP_TIME values outside theirs.

Surviving mutants
-----------------

Run r22 left nine mutants alive. The patch kills three, and the proof of
the snapshot bank a fourth, which no run of the testbench can reach. Four
cannot be told apart from the design at the block's ports. One differs only
in a latency that the documents leave free.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant
     - Result
     - Check, or argument and supporting run
   * - lane: ``u_control.enable`` stuck at 1 in ``live``
     - killed
     - ``disable_in_lock_counts`` (run ``disable``): "disable in lock: lane
       0 counted 7680 bits for 120 cycles of sync high, expected 7616"
   * - top: ``lane_active[2]`` stuck at 1 in the snapshot's ``copy_lanes``
     - killed
     - ``snapshot_without_lanes`` (run ``power_all_disabled``): "COMMAND
       answered after 38 clk_core cycles, a write that does nothing after
       16". Without the mutant the difference is 2 to 3 cycles over 16
       seeds at both clocks.
   * - top: BIST address bit 8 inverted at lane 3's even bank
     - killed
     - ``stopped_march_contents`` (run ``mbist``): "stopped march: lock on
       the ones below the stop address: sync 0111 after 400 cycles, expected
       1111". A whole march permuted alike for writes and reads finds the
       same faults: with a stuck-at cell (address 37, bit 5) injected into
       lane 3's even bank, ``mbist_fail`` rose after 5,154 cycles with
       MBIST_STATUS 0x00400006 with the mutant and without it. Only a
       stopped march shows the order.
   * - lane: ``~flush`` stuck at 1 in the search's ``valid_s4``
     - equivalent at the block's ports
     - The one group that survives a flush shows ``search_valid`` three
       cycles after the lane leaves hunt, where only hunt reads it, and hunt
       returns eight cycles after the exit at the earliest.
   * - lane: ``~flush_compare`` stuck at 1 in the pointer's ``compare_s2``
     - equivalent
     - The surviving compare word reaches stage 6 five cycles after the lane
       leaves verify or lock, and those states return eight cycles after the
       exit at the earliest, whatever the inputs.
   * - lane: ``mbist_enable`` inverted in the BIST's operation gate
     - equivalent at the block's ports
     - The top changes the collar's inputs only in its march state, when the
       gate is open either way, so the collar's registers hold the same
       values in every cycle.
   * - lane: ``flush_search`` stuck at 0
     - equivalent at the block's ports
     - Groups after a hunt ends show ``search_valid`` for six cycles, and a
       new hunt needs another register transfer (24 lane cycles or more).
       At the lane's own ports it shows: two lane-bus writes three edges
       apart that clear and set run, which the top never issues, gave an
       early lock.
   * - top: ``!issue`` stuck at 1 in the loader's ``step_done``
     - survives
     - With no lane accepted, each loader step ends a cycle early, so
       LOAD_LENGTH and LOAD_DATA writes are acknowledged 2 to 8 cycles
       sooner; LOAD_STATUS and STICKY read the same. The interface document
       says what must be written before each acknowledgement and sets no
       least time, so no check from it can fail.
   * - top: lane 2's word 3 enable of the snapshot bank stuck at 1
     - survives in the testbench; killed by a proof
     - Lane 2's SNAP word at +0xC takes the errored-word count's bits 47:32,
       which equals the bit-error count's bits 47:32 until a lane has
       counted 2\ :sup:`32` bit errors: at least 67,108,864 words of 64
       errors, 0.56 s of traffic, about 1,400 to 2,200 s of simulation for
       one run against 40 s for all twelve. The proof of the snapshot bank
       (``make snapshot-proof``, 72 s) fails on the mutant written as a
       patch: ``prove_lane2`` and the bounded check fail on ``copied_word``
       (``make snapshot-proof-fault``, 113 s with its second fault case).

The four equivalences rest on their arguments and on a lockstep simulation
outside the project: a copy of the lane bound beside each mutated lane of
the mutants check's netlist with the same inputs, which compared every lane
output and the BIST collar's registers at each falling edge, through all
twelve runs at both clocks (2,087,133 lane clock edges) and a further run
with random disables and run changes in every state (301 exits from hunt to
disabled, 1,699 failed verifies). No mismatch was seen for the four; the
killed lane mutant gave mismatches in the same harness. The argument for the
BIST's operation gate at the lane's own ports was not run.

Project netlist simulations
---------------------------

``make sim-checks`` on the copy, with the netlists of run r22 given as
``LANE_NETLIST`` and ``TOP_NETLIST``, at 120 MHz and with ``GRADE=133``:
``sim-checks: PASS`` at both grades (about 30 s each). The scan shift of
every chain, the reset simulations of the RTL and the final netlists, and the
memory BIST of the final netlists passed, with each SRAM's stuck cell in its
own status bit (``mbist_done`` 5,152 cycles after ``mbist_en`` at both
clocks), and the seven fault cases failed as they must. These simulations do
not use ``tb/``.

Not run or weak
---------------

- The release run (``signoff run --release``) was not run on the copy, since
  it runs every check; the bars were read off the partial runs.
- ``snapshot_without_lanes`` bounds a latency: a snapshot with every lane
  disabled may take 9 cycles more than a COMMAND write that does nothing,
  half of a lane copy's 18 cycles. The documents give the copy's length but
  no bound for a snapshot without lanes.
- ``stopped_march_contents`` stops the march 800 cycles after ``mbist_en``
  rises, near address 130 of its second element; the check holds while the
  stop falls after address 7 of that element and before its third element
  reaches address 7, a margin of some 240 cycles before and 750 after.
- Under the sign-off command's simulator the path test of
  ``checks/sram_stuck_model.sv`` does not match (its ``%m`` ends in an
  unnamed block), so the fault injection for the BIST address trial was made
  in a scratch copy. The project's own memory BIST simulations run it in
  the project's simulator, where ``mbist_netlist_unexpected`` shows that
  injection works.
