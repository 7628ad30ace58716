Run r33: the model and testbench by bank depth, on both configurations
======================================================================

The model and testbench take the bank depth as a parameter in
``tests/cases/bank_depth.patch`` (711 lines, six locked files, 442 lines
added and 29 removed), written from the interface document's section on the
long-pattern configuration apart from the 128k RTL. It applies to the locked
files with no fuzz. The define ``LONG_PATTERNS`` makes ``bungay_ed_tb``
instantiate ``bungay_ed_128k`` with 1,024-word banks, and without it the
bench is release 3.0's, so ``dut``, the bench's clock and period keep their
paths for the power probe and the four-state check. The model's depth is a
package variable, 512 unless the harness sets it. The long-pattern runs take
the bench section ``tests/cases/bank_depth_bench_128k.json``, which
``designs/bungay_ed_128k.json`` is to take once the lock takes the patch.

``make bank-depth`` was first run on main at commit 52b737a, at
``GRADE=120`` and ``GRADE=133`` with four jobs, then ``make bank-depth-fault
GRADE=120``. It copies the tracked files, applies the patch
and runs every run of the top's design file in both simulators. A second
run at commit 8c8f333 followed the ``long_patterns`` test's loads of its
65,536 and 65,537-bit patterns through the loader and the lane's bench
section. The figures below are those of a third run at commit 5cc2fd8 on
branch ``tb128k3``, after ``long_patterns`` gained a held word over the
search tolerance (see Mutants and coverage of the long-pattern RTL): ``make
bank-depth`` at both grades, ``make bank-depth-fault GRADE=120`` and ``make
bank-depth-128k``, one after another and each without parallel make jobs,
with the sign-off command on four jobs and the four-state simulator on four
threads. Their times are therefore longer than the first run's.

Changed checks
--------------

A check changes only where the bank depth enters it, and then runs in both
configurations. Release 3.0's value is the same in every case, and the
patched bench's logs on release 3.0's RTL equal the locked bench's line for
line in all 12 runs at both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Change
     - Reason
   * - event entry encode and decode, time-entry rule, the scoreboard's full
       timestamp
     - position [58:43] or [58:42], errors from bit 36 or 35, timestamp split
       at bit 36 or 35
     - the long-pattern entry
   * - ``load_pattern``'s L_LENGTH read-back
     - mask 0x1FFFF or 0x3FFFF
     - the old mask hid bit 17 of 131,072
   * - log test, case 6
     - the last time entry's upper bits 1 or 2
     - time entries on bits 47:35
   * - search, R6
     - the longest pattern of the configuration, its sweep of 4,096 or
       8,192 cycles, and ``FIGURE longest_sweep_cycles``
     - R6 on each configuration's longest pattern, and the locked goal
   * - mbist and history, time limits and lower bound
     - 5,120 or 10,240 accesses
     - March C- over 1,024 words
   * - the stopped march's wait
     - 800 or 1,312 cycles
     - so that the march still stops near address 130 of up(r0,w1)
   * - the scoreboard's ``locate()`` range
     - 70,000 or the longest length and 4,464
     - error text alone, no check

New tests
---------

Both take the depth as a parameter and pass on release 3.0 too.

* ``long_patterns``: CONFIG (131,072, or 0 on release 3.0) ignoring writes;
  lengths 511 and 131,073 start no load and are not committed; L_LENGTH and
  L_PADDR at their widths and L_PDATA wrapping at 4,096. The longest
  pattern is loaded to lanes 1 to 3 through the loader, and then a random
  pattern of 65,537 bits to lane 2 and one of 65,536 bits to lane 1, each
  through the loader in full (LOAD_LANES, LOAD_LENGTH and 2,049 or 2,048
  LOAD_DATA writes) over the longest pattern's words. The loader's padded
  word W-1 at 65,537 bits, at bank E address 512, and its head, wrap and
  commit writes at both lengths are thereby compared, and a word that the
  loader left out would read as the longest pattern's. Lane 0 takes 512
  bits by direct writes. All four lengths lock and compare across the
  pointer's wrap with exact bank reads, lanes 1 to 3 with exact counts with
  errors over a full pass; events are logged at 65,535, 65,536 and 131,071,
  and a time entry across a carry into bit 35 only where one is due. On
  release 3.0 the lengths are half as long (32,768, 32,769 and 65,536).
  Last, every lane takes a 1,031-bit pattern and hunts on a held word at
  an offset of 15 modulo 16 whose window differs in six bits, two over the
  search tolerance. No offset hits it, so the lane must lock on the word
  held G + 6 cycles later, and the first locked word, the lock position,
  its verify errors, the absence of a slip and L_CYCLES are checked.
* ``bist_time``: memory BIST in exactly 10,272 cycles (5,152 on release
  3.0), with lanes idle and with lanes locked, and cells stuck at word 512
  of lane 0's bank E and word 1,023 of lane 3's bank O, each found in its own
  status bit (``checks/sram_1024x64_stuck_model.sv``).

The lane's bench section, ``tests/cases/bank_depth_bench_lane_128k.json``,
is for ``designs/ed_lane_128k.json`` to take with the patch. It is the top's
section tested where the lane stands: the top's own RTL ahead of the bench
files, the instance ``dut.u_lane0``, and the same 12 runs, as release 3.0's
lane section has it. ``make bank-depth`` at 120 MHz holds it to the top's
section key by key, then runs the sign-off command's bench check of
``ed_lane_128k`` on the patched copy with that section, judged as the top's
with the same listed miss. The lane's bench builds the top's RTL with the
512x64 log banks, which the lane's sign-off configuration named only after
these runs. At 8c8f333 the rule added the 512x64 to its copy's
configuration and printed that it did. The configuration now names it, and
``make bank-depth-128k-lane`` passed again with it (12 runs, one listed
miss, 28 s).

Results
-------

Lines of the four make runs at 5cc2fd8, in that order:

.. code-block:: text

   bank-depth: release 3.0, patched bench, sign-off simulator: PASS (12 runs, listed misses: 0, 25 s)
   bank-depth: release 3.0, locked bench, sign-off simulator: PASS (12 runs, listed misses: 0, 23 s)
   bank-depth: release 3.0, logs: PASS (every run's log as the locked bench's)
   bank-depth: release 3.0, patched bench, four-state: PASS (12 runs at 8.333 ns, listed misses: 0)
   bank-depth: release 3.0 new tests: PASS (four-state simulator at 8.333 ns, runs passed: 2)
   bank-depth: release 3.0, mended harness, sign-off simulator: PASS (1 run, listed misses: 0, 22 s)
   bank-depth: long-pattern configuration, mended harness, sign-off simulator: PASS (1 run, listed misses: 0, 24 s)
   bank-depth: mended harness: PASS (four-state simulator at 8.333 ns, runs passed: 2)
   bank-depth: long-pattern configuration, sign-off simulator: PASS (12 runs, listed misses: 1, 30 s)
   bank-depth: lane bench section: PASS (tests/cases/bank_depth_bench_lane_128k.json is tests/cases/bank_depth_bench_128k.json at dut.u_lane0, 12 runs)
   bank-depth: long-pattern lane, sign-off simulator: PASS (12 runs, listed misses: 1, 28 s)
   bank-depth: long-pattern configuration: PASS (four-state simulator at 8.333 ns, runs passed: 12)
   bank-depth: memory BIST with a stuck cell above word 511: PASS (four-state simulator at 8.333 ns, runs passed: 2)
   bank-depth: PASS at 8.333 ns with the long-pattern configuration

   bank-depth: release 3.0, patched bench, sign-off simulator: PASS (12 runs, listed misses: 0, 27 s)
   bank-depth: release 3.0, locked bench, sign-off simulator: PASS (12 runs, listed misses: 0, 24 s)
   bank-depth: release 3.0, logs: PASS (every run's log as the locked bench's)
   bank-depth: release 3.0, patched bench, four-state: PASS (12 runs at 7.5 ns, listed misses: 0)
   bank-depth: release 3.0 new tests: PASS (four-state simulator at 7.5 ns, runs passed: 2)
   bank-depth: release 3.0, mended harness, sign-off simulator: PASS (1 run, listed misses: 0, 23 s)
   bank-depth: mended harness: PASS (four-state simulator at 7.5 ns, runs passed: 1)
   bank-depth: PASS at 7.5 ns

   bank-depth-fault: stuck_padding: ERROR 2067572.0 ns: L = 65537: 2 errors in 147584 error-free bits
   bank-depth-fault: PASS (each fault case fails as it must)

   bank-depth: long-pattern configuration, sign-off simulator: PASS (12 runs, listed misses: 1, 29 s)

The listed miss in both long-pattern bench checks is the ``search`` run
below. The lane's 12 logs equal the top's line for line but for the sign-off
command's own lines, which it prints for each of the four lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Runs
     - sign-off simulator
     - four-state simulator
     - time of the make run
   * - release 3.0, 120 MHz, patched bench
     - 12 of 12
     - 12 of 12, and 2 new
     - 228 s in all
   * - release 3.0, 133 MHz, patched bench
     - 12 of 12
     - 12 of 12, and 2 new
     - 112 s in all
   * - long-pattern RTL, 120 MHz
     - 11 of 12, ``search`` a listed miss
     - 12 of 12, and 2 stuck-cell runs
     - in the 228 s
   * - long-pattern RTL, 120 MHz, with the search fix
     - ``search`` passes
     - passes
     - in the 228 s
   * - ``ed_lane_128k``'s section, 120 MHz
     - 11 of 12, ``search`` a listed miss
     - not run
     - 28 s of the 228 s
   * - fault cases, 120 MHz
     - fail as they must
     - fail as they must
     - 39 s
   * - ``make bank-depth-128k`` (CI)
     - 11 of 12, ``search`` a listed miss
     - not run
     - 31 s

The loads through the loader (8c8f333) and the held word over the
tolerance (5cc2fd8) lengthen the one run that holds ``long_patterns`` on
the long-pattern RTL, and the new test on release 3.0. Before (52b737a) and
after the loads (8c8f333), wall times are the median of three runs of each,
one after the other, on a shared machine. With the held word, the sign-off
simulator's time is the median of three, alternating with the bench of
2e63c98, and the four-state simulator's is the one run of ``make
bank-depth``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - simulated ``clk_core``
     - sign-off simulator
     - four-state simulator
   * - ``compare_lengths,long_patterns``, seed 5, long-pattern RTL, before
     - 307,117 cycles (2.56 ms)
     - 6.5 s
     - 8.0 s
   * - the same, after the loads
     - 427,489 cycles (3.56 ms)
     - 8.0 s
     - 9.2 s
   * - the same, with the held word
     - 430,232 cycles (3.59 ms)
     - 7.6 s (7.7 s at 2e63c98)
     - 7.9 s
   * - ``long_patterns``, seed 13, release 3.0, before
     - 98,584 cycles (0.82 ms)
     - not run
     - 2.6 s
   * - the same, after the loads
     - 158,392 cycles (1.32 ms)
     - not run
     - 3.8 s
   * - the same, with the held word
     - 161,183 cycles (1.34 ms)
     - not run
     - 3.4 s

The held word adds 2,791 cycles to both runs: at 2e63c98 the sign-off
simulator counts 427,441 cycles for the long-pattern run, against 430,232
at 5cc2fd8. Its cost is below the spread of the wall times. The 12 runs of
the long-pattern bench, one after another in the sign-off simulator, took
20.8 s before and 22.0 s after the loads, measured once each.

The ``search`` run prints ``FIGURE longest_sweep_cycles 8192`` on the
long-pattern RTL and 4096 on release 3.0's.

A second harness fault
----------------------

On the long-pattern RTL the ``search`` run (seed 8) fails in the sign-off
simulator:

.. code-block:: text

   ERROR 146376.0 ns: lane 1: lock reports 0 verify errors, its 16 verify words hold 1

The part "verify errors clamped" sets ten verify words, and the model takes
back the default of 16 before the log is read, so a relock after a random
loss among the errored words, which verified ten, is judged against 16. It
does not depend on the bank depth: the longer pattern draws other random
errors than release 3.0's and meets the case. ``make bank-depth`` lists the
run as a miss with that cause, and fails on any other failure or on that run
passing. ``tests/cases/search_verify_words.patch`` reads the log first, and
with it the run passes in both configurations and both simulators. It is
offered to the lock beside the depth patch.

Fault cases
-----------

``make bank-depth-fault GRADE=120`` passed, each case failing as it must: a
patch whose context does not match; the bench set to 1,024 words on release
3.0's RTL (all 12 runs fail in the sign-off simulator, and ``bist_time``
counts 5,152 cycles against 10,272 in the four-state one); a run missing
from a report; a listed miss that passes; a verdict missing; a lane bench
section without the ``long_patterns`` run; a stuck cell at word 777 of lane
1's bank O that the run does not expect; and a cell stuck at 1 in bit 5 of
word 512 of lane 2's bank E in ``long_patterns``. That bit is in the padded
part of word 1,024 of the 65,537-bit pattern (pattern bit 4, 0 in that
run), and the run fails with ``L = 65537: 2 errors in 147584 error-free
bits``.

Mutants and coverage of the long-pattern RTL
--------------------------------------------

On a copy of the patched checkout with
``tests/cases/search_verify_words.patch`` applied as well, the sign-off
command's design, bench, coverage and mutants checks were run on
``bungay_ed_128k`` and ``ed_lane_128k`` (``--only``, four jobs), first at
commit 4300b00 and again at 5cc2fd8. At 5cc2fd8 the copy was ``make
bank-depth-128k-copy``'s, with the lane's bench section taken in as ``make
bank-depth-128k-lane`` does. This is no sign-off, since the lock holds
neither patch.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - lines
     - branches
     - mutants, all
     - control
   * - ``ed_lane_128k``, 4300b00 and 5cc2fd8
     - 100%
     - 99.18%
     - 100%
     - 85%
   * - ``bungay_ed_128k``, 4300b00
     - 99.28%
     - 98.97%
     - 96.67%
     - 90%
   * - ``bungay_ed_128k``, 5cc2fd8
     - 99.28%
     - 98.97%
     - 100% (30 of 30)
     - 90%

The lane's three control survivors are release 3.0's (``~flush`` in the
search's ``valid_s4``, ``~flush_compare`` in the pointer's ``compare_s2`` and
``mbist_enable`` inverted in the BIST's operation gate). The top's two
control survivors are release 3.0's too (the loader's ``!issue`` in
``step_done``, and lane 2's word 3 enable of the snapshot bank). At 4300b00
the top's draw had one more survivor:

.. code-block:: text

   survivor 15 (all): rtl/ed_lane_match.sv:32: bit 1 of '{2'b0, partial_q[4:0]} + {2'b0, partial_q[9:5]} + {2'b0, partial_q[14:10]}' stuck at 0 ... in the logic of u_lane2.u_search.g_unit[15].u_match.total

It miscounts the mismatches of one match unit, for offsets 15 modulo 16 in
lane 2 alone: where bit 1 of the first three partial counts' sum is set,
the unit counts two errors fewer. The unit sweep of the ``search`` test
tries each unit with 5 and 6 random errors, which set that bit only by
chance, and the draws of seed 8 did not.

The held word over the tolerance at the end of ``long_patterns`` (commit
5cc2fd8) answers it. The match unit's RTL adds four 5-bit partial counts of
the 64-bit difference, and the test was written without reading which bits
each one counts: its six errors fall three and three into two 16-bit
quarters of the word and into two classes of bit index modulo 4. Either
way any three partial counts sum to 3 or 6, both with bit 1 set, so the
mutant counts 4, within the tolerance, where the interface document
requires no hit. At 5cc2fd8 the sign-off command catches it in the run
``compare_lengths,long_patterns`` (seed 5), where lane 2's random offset
was 15:

.. code-block:: text

   15,all,caught,"test=compare_lengths,long_patterns,seed=5","rtl/ed_lane_match.sv:32: bit 1 of ... in the logic of u_lane2.u_search.g_unit[15].u_match.total ..."
   ERROR 3581152.0 ns: lane 2: first locked word 31998, expected 32096
   ERROR 3584352.0 ns: lane 2: held word at offset 15 with 6 errors: 1 locks at position 456, expected one at 542
   ERROR 3584552.0 ns: held word over the tolerance: lane 2: words compared in verify and lock: read 0x000000f0 at 0x0000305c, expected 0x0000008e (mask 0xffffffff)

The mutant locks on the first held word, 98 words early: 71 words (G + 6)
to the second held word, and 27 groups between the two words' offsets,
which lie 420 bits apart. The mutation was also made by hand on a second
copy of that checkout, in ``ed_lane_match.sv`` for the instance
``u_lane2.u_search.g_unit[15].u_match`` alone. In the sign-off simulator
the ``long_patterns`` run (seed 5) then fails on lane 2 only, with the same
three checks (first locked word 27128 against 27226, lock position 243
against 329, L_CYCLES), and it passes on the copy without the change. The
top's draw at 5cc2fd8 leaves no survivor outside release 3.0's two, and the
lane's is unchanged.

Not checked
-----------

Equal logs on release 3.0 show that its stimulus and outcomes are
unchanged, not that every check is still evaluated; the table of changed
checks comes from reading the patch. The padding fault case is a stuck cell
in the bank, not a fault of the loader: it shows that the run compares the
padded bits of word W-1 as read from bank E address 512, and no fault of the
loader's own padding was planted, since that needs the RTL. The BIST count
is checked with no register transfer in flight. The lane's section runs in
the sign-off simulator only, on a copy whose configuration names the 512x64,
and not in CI. Mutants and coverage of the long-pattern RTL ran on a copy
and not in a sign-off. The held word over the tolerance checks bit 1 of the
partial sum in unit 15 of each lane only, on one 1,031-bit pattern. Other
units and other bits of that sum still rest on the random error masks of
the ``search`` test's unit sweep.
