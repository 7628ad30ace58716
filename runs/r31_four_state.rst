Run r31: the four-state runs with the search harness mended
===========================================================

The locked testbench now holds the mended ``search`` test (the change of
``tests/cases/search_relock.patch``): after the random errored words, errors
stop, 40 cycles pass, and every lane must be in sync before the streams stop.
Release 3.0's RTL is unchanged. ``make four-state`` and ``make
four-state-fault-harness`` were run on main after the lock was brought in, at
both grades (``GRADE=120`` and ``GRADE=133``, six jobs).

Every run passes at both periods, so the check lists no miss and fails on any
failure. The fault case takes the patch back out on a copy and runs at
8.333 ns, where the old harness leaves lane 1 in verify when the streams
stop.

.. code-block:: text

   four-state: pass: test=search,seed=8 (4.5 s)
   four-state: PASS (12 runs at 8.333 ns, listed misses: 0)
   four-state: PASS (12 runs at 7.5 ns, listed misses: 0)
   four-state-fault-harness: four-state: FAIL: test=search,seed=8 (4.7 s): ERROR 150636.0 ns: verify errors clamped: lane 1: 4 locks and 2 losses, expected a relock after each loss
   four-state-fault-harness: fails as it must

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Four-state check
     - release 3.0 (run r30)
     - run r31
   * - runs passing at 8.333 ns
     - 11 of 12, ``search`` a listed miss
     - 12 of 12
   * - runs passing at 7.5 ns
     - 12 of 12
     - 12 of 12
   * - fault cases
     - reset, mended harness
     - reset, old harness

The sign-off simulator's runs of the same bench are part of each level's
sign-off and were not run for this record.
