Run r33: the model and testbench by bank depth, on both configurations
======================================================================

The model and testbench take the bank depth as a parameter in
``tests/cases/bank_depth.patch`` (663 lines, six locked files, 394 lines
added and 29 removed), written from the interface document's section on the
long-pattern configuration apart from the 128k RTL. It applies to the locked
files with no fuzz. The define ``LONG_PATTERNS`` makes ``bungay_ed_tb``
instantiate ``bungay_ed_128k`` with 1,024-word banks, and without it the
bench is release 3.0's, so ``dut``, the bench's clock and period keep their
paths for the power probe and the four-state check. The model's depth is a
package variable, 512 unless the harness sets it. The long-pattern runs take
the bench section ``tests/cases/bank_depth_bench_128k.json``, which
``designs/bungay_ed_128k.json`` is to take once the lock takes the patch.

``make bank-depth`` was run on main at commit 52b737a, at ``GRADE=120``
and ``GRADE=133`` with four jobs, then ``make bank-depth-fault
GRADE=120``. It copies the tracked files, applies the patch
and runs every run of the top's design file in both simulators.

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
  L_PADDR at their widths and L_PDATA wrapping at 4,096; 512, 65,536,
  65,537 and 131,072 bits lock and compare across the pointer's wrap, with
  exact bank reads and exact counts with errors over a full pass; events
  logged at 65,535, 65,536 and 131,071; a time entry across a carry into
  bit 35 only where one is due.
* ``bist_time``: memory BIST in exactly 10,272 cycles (5,152 on release
  3.0), with lanes idle and with lanes locked, and cells stuck at word 512
  of lane 0's bank E and word 1,023 of lane 3's bank O, each found in its own
  status bit (``checks/sram_1024x64_stuck_model.sv``).

Results
-------

.. code-block:: text

   bank-depth: release 3.0, locked bench, sign-off simulator: PASS (12 runs, listed misses: 0, 47 s)
   bank-depth: release 3.0, patched bench, sign-off simulator: PASS (12 runs, listed misses: 0, 70 s)
   bank-depth: release 3.0, logs: PASS (every run's log as the locked bench's)
   bank-depth: release 3.0, patched bench, four-state: PASS (12 runs at 8.333 ns, listed misses: 0)
   bank-depth: release 3.0 new tests: PASS (four-state simulator at 8.333 ns, runs passed: 2)
   bank-depth: long-pattern configuration, sign-off simulator: PASS (12 runs, listed misses: 1, 60 s)
   bank-depth: long-pattern configuration: PASS (four-state simulator at 8.333 ns, runs passed: 12)
   bank-depth: memory BIST with a stuck cell above word 511: PASS (four-state simulator at 8.333 ns, runs passed: 2)
   bank-depth: long-pattern configuration, mended harness, sign-off simulator: PASS (1 run, listed misses: 0, 54 s)
   bank-depth: PASS at 8.333 ns with the long-pattern configuration
   bank-depth: release 3.0, patched bench, four-state: PASS (12 runs at 7.5 ns, listed misses: 0)
   bank-depth: PASS at 7.5 ns

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs
     - sign-off simulator
     - four-state simulator
     - time
   * - release 3.0, 120 MHz, patched bench
     - 12 of 12
     - 12 of 12, and 2 new
     - 139 s in all
   * - release 3.0, 133 MHz, patched bench
     - 12 of 12
     - 12 of 12, and 2 new
     - 93 s in all
   * - long-pattern RTL, 120 MHz
     - 11 of 12, ``search`` a listed miss
     - 12 of 12, and 2 stuck-cell runs
     - in the 139 s
   * - long-pattern RTL, 120 MHz, with the search fix
     - ``search`` passes
     - passes
     - in the 139 s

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
from a report; a listed miss that passes; a verdict missing; and a stuck
cell at word 777 of lane 1's bank O that the run does not expect.

Not checked
-----------

Equal logs on release 3.0 show that its stimulus and outcomes are
unchanged, not that every check is still evaluated; the table of changed
checks comes from reading the patch. The 65,536 and 65,537-bit cases take
the loader only as far as its acceptance, and their data from direct
writes, so the loader's padding of word W-1 at 65,537 is not run. The BIST
count is checked with no register transfer in flight. No bench section for
``ed_lane_128k`` (the same runs with the instance ``dut.u_lane0``) has been
written or run, and neither mutants nor coverage were run on the
long-pattern RTL.
