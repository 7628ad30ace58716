Run r35: release 3.1 signed off at 120 and 133 MHz
==================================================

Release 3.1 mends two faults of the top's RTL and measures the delay under
the ``rst_core_n`` minimum on the final layout. The RTL mend is commit
1d45ae0: ``host_idle`` is low in the cycle in which the crossing's core side
takes a request, and ``ed_reg_port`` answers REG_STATUS only once its ready
synchronizer has sampled twice since the ``clk_reg`` side's reset. The
lane's RTL is untouched. Since the top's netlist changed, the top was laid
out again by release 3.0's scripts; no ECO or metal-change script was
written.

A fresh clone of commit 0115a3f into an empty build folder ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff`` (8,817 s). It built both
levels (lane, views, top), signed off ``ed_lane``, ``bungay_ed``,
``ed_lane_133`` and ``bungay_ed_133`` and ran every project check at both
grades. ``signoff run --release`` then ran on the four, lanes first, in the
working build, whose final DEFs equal the clone's byte for byte, against the
figures that the clone recorded. ``make handoff`` handed release 3.1 over
from the clone (88 files in its manifest, 120 s).

.. code-block:: text

   signoff run signoff/ed_lane.toml --release          SIGNOFF PASS ed_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/ed_lane_133.toml --release      SIGNOFF PASS ed_lane_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/bungay_ed.toml --release        SIGNOFF PASS bungay_ed: 31 passed; not applicable: frozen, rebuilt, faults
   signoff run signoff/bungay_ed_133.toml --release    SIGNOFF PASS bungay_ed_133: 31 passed; not applicable: frozen, rebuilt, faults
   bungay_ed_133 --release:  PASS  clocks 24 of 24 items passed    PASS  record 29 of 29 items passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Notes
   * - ``ed_lane``, ``bungay_ed``
     - PASS, 28 and 29
     - PASS, 30 and 31
     - 8.333 ns
   * - ``ed_lane_133``, ``bungay_ed_133``
     - PASS, 28 and 29
     - PASS, 30 and 31
     - 7.5 ns

With ``--record`` the lock and record checks do not apply, hence 28 and 29
checks in ``make signoff``; the release runs compared both. Nothing is
pending. Of the 66 steps (two builds, four sign-offs and 30 project checks
at each grade), 65 passed. The new checks ``reset-ack``, ``top-port-faults``
and their fault cases passed at both grades. ``make
top-port-faults-mutant``, added after 0115a3f, was run at both grades in the
working build and passed.

The failing step was ``gate-proof-fault`` at 133 MHz, on the fault case
``log_write`` at the long-pattern widths, the case that failed in run r34
for another reason. The proof failed ``held`` from reset at step 9, as it must, but
the induction step failed in the same second, and the prover's property
table kept only the induction trace, where the check looked for the base
case's. The check now reads the base case's step from the prover's summary
where the table lacks it (commit fecafae), and ``make gate-proof-fault``
then passed in the working build (787 s, every case of both
configurations failing as it must). At 120 MHz the step had passed.

============================================  ==============  ==============
File                                          run r30         run r35
============================================  ==============  ==============
``ed_lane`` synthesized netlist               bffa3dfb        bffa3dfb
``ed_lane`` final DEF                         36a414f8        36a414f8
``bungay_ed`` synthesized netlist             4843da30        899a7d0a
``bungay_ed`` final DEF                       abc091b7        c3c38dd4
============================================  ==============  ==============

The layout picture is ``r35_top_final.png``; the lane's is run r30's.

The two mends and their tests
-----------------------------

The tests are a patch of the locked testbench,
``tests/cases/top_port_faults.patch``, applied to a copy by ``make
top-port-faults``. ``bist_entry_take`` raises ``mbist_en`` at twelve offsets
around the cycle in which the crossing's core side takes a lane 1 window
access, for a read of L_SEARCH, an L_PDATA write and an L_CONTROL write.
``reg_reset_status`` holds ``rst_reg_n`` low for 80 ns to 1 us at six
phases and reads REG_STATUS in the first ``clk_reg`` cycle after the reset,
and held across it. ``make top-port-faults-fault`` takes the mend
(``tests/cases/top_port_mends.patch``) back out of a copy's RTL.

===============================  ===============================  ===============================
Run, both grades                 mended RTL (1d45ae0)             unmended RTL (5a67972)
===============================  ===============================  ===============================
``bist_entry_take``, sign-off    pass, 6 take-cycle trials        ``enable_steady`` fails at
simulator                                                         227,297 ns (8.333 ns)
``bist_entry_take``,             pass, 6 trials, the probe        probe: lane 1 request with its
four-state simulator             counts 6                         enable at 0, and the assertion
``reg_reset_status``, both       pass, ``reg_ack`` at the fifth   REG_STATUS reads 0 in both
simulators                       edge after the pin's rise        cases, ``reg_ack`` at the third
===============================  ===============================  ===============================

.. code-block:: text

   [227297.0 ns] %Error: ed_bus_master.sv:124: Assertion failed in bungay_ed_tb.dut.gen_master[1].u_master.enable_steady
   ERROR 227618.0 ns: take probe: lane 1 register request with its enable at 0
   ERROR 2432.0 ns: register-port reset of 80.0 ns, REG_STATUS raised in the first cycle after it: read 0x00000000, expected core ready

The take case falls on the sweep's offsets of -1.70 and -1.30 clk_core
periods for each access kind at both grades. Earlier offsets complete as
accesses to a disabled lane and later ones against the enabled lane, both
allowed. On the mended RTL every trial passes, the take-cycle trials
included. Each target took 33 to 48 s. With the patch,
the 12 locked runs still pass in the sign-off simulator at 8.333 ns; they
were not run with it at 7.5 ns or in the four-state simulator.

What the tests leave open: fault 1 has no symptom at the ports. On the
unmended RTL the read's data, the write's effect and STICKY match one of
the allowed outcomes, so the test rests on the RTL's ``enable_steady``
assertion in both simulators and on the probe in the four-state one. The
sign-off simulator stops at the first failing assertion, so there only the
read's trial shows. Only the clk_core cycle that first samples ``mbist_en``
matters in RTL simulation, so the sweep's 0.4-period steps give two trials
a cycle, not new phases. While writing the test, the sign-off simulator was
seen to end an ``@(event)`` wait at once on a trigger from earlier in a run,
so the new tests wait on levels. The locked ``reset_*`` tests wait on such
an event; whether their resets are then timed from the fork rather than
from the request's rise was not examined.

Mutants
-------

The new RTL text changed the sign-off command's draw in the top. Of all
mutants, 29 of 30 are killed (96.67%, run r30 100%):
``u_reg_port.u_ready_valid.stage1`` stuck at 1 survives the locked bench, which never
reads REG_STATUS right after a reset of the ``clk_reg`` side alone. The
patch's ``reg_reset_status`` fails on it in both simulators at both grades
(REG_STATUS reads 0 in the first cycle after an 80 ns reset), as ``make
top-port-faults-mutant`` checks on a copy with that mutant. The control
survivors are run r30's two (the loader's ``!issue`` and lane 2's word 3
enable of the snapshot bank), 90%. Coverage of the top: lines 99.20%,
branches 98.79%. The lane's figures are those of run r34.

Reset tree under the ``rst_core_n`` minimum
-------------------------------------------

``make reset-ack`` times the fall from the core reset synchronizer's reset
pin through its clear, the reset tree and the clear of
``u_reg_bridge.core_ack``, on the sign-off netlist and parasitics at the
slow corner with the constraints' 5% late derate:

.. code-block:: text

   reset_ack: synchronizer clear and tree 3.054 ns, acknowledgement clear 0.372 ns
   reset_ack: R 3.426 ns, allowed 10.664 ns, margin 7.238 ns      (120 MHz)
   reset_ack: R 3.426 ns, allowed 6.000 ns, margin 2.574 ns       (133 MHz)

The tree is a chain of ten buffers after the test-mode mux, the last three
of them ``sg13g2_buf_1`` with slews of 0.23 to 0.29 ns. Six cycles
stay the minimum at both grades, with 7.24 and 2.57 ns to spare. The fault
case times every late delay four times over (R 13.210 ns) and fails at
both grades.

Timing
------

Sign-off's figures (slow corner with 5% OCV for setup, both corners for
hold), against run r30 and the floors of release 2.1 less 0.05 ns:

===========================  ==============  ==============  ==============
Level and grade              floor           run r30         run r35
===========================  ==============  ==============  ==============
lane setup, 120 MHz          +0.916 ns       +0.984 ns       +0.984 ns
lane setup, 133 MHz          +0.108 ns       +0.176 ns       +0.176 ns
lane hold                    +0.060 ns       +0.100 ns       +0.100 ns
top setup, 120 MHz           +0.840 ns       +0.963 ns       +0.919 ns
top setup, 133 MHz           +0.032 ns       +0.155 ns       +0.111 ns
top hold                     +0.001 ns       +0.058 ns       +0.090 ns
===========================  ==============  ==============  ==============

Flat timing in every mode and corner: setup +0.919 ns at 120 MHz and
+0.111 ns at 133 MHz, hold +0.090 ns at the fast corner. The top's own
``clk_core`` port registers lie within 0.479 ns of their mean arrival at the
slow corner, against 0.252 ns in run r30 and the limit of 0.5 ns. The
outlier is ``u_event_log.captured[53]``: the routed tree clocked log bank 0
late, its read into the capture registers missed by 0.390 ns at 7.5 ns
before the ECO stage, and the stage's capture skew put five ``sg13g2_buf_2``
ahead of that bank's capture gate (+0.070 ns after; bank 1 needed none).
This is the smallest margin of the release. Capture (both clocks at 40 ns,
flat): setup +25.798 ns, hold +0.322 ns at the slow corner and +0.095 ns at
the fast one (run r30: +0.001 ns).

Power, drop and layout
----------------------

``make power-checks`` (typical corner, estimates), standard-cell power:

======================================  ==================  ==================  ==================
Figure                                  release 2.1 (r28)   release 3.1, 120    release 3.1, 133
======================================  ==================  ==================  ==================
lanes disabled                          5.1544 / 5.7160 mW  3.3467 mW (-35.1%)  3.7061 mW (-35.2%)
lanes disabled, share of full load      8.46% / 8.45%       5.62%               5.60%
one lane comparing                      16.0355 / 17.8064   14.9984 mW (-6.5%)  16.6534 mW (-6.5%)
one lane, share of full load            26.33% / 26.32%     25.18%              25.17%
full load                               60.8975 / 67.6451   59.5623 mW (-2.2%)  66.1615 mW (-2.2%)
flops behind clock gates                97.70%              99.32%              99.32%
======================================  ==================  ==================  ==================

Static drop at 1.25 times full load, both levels added, from ``make
handoff``: VDD 0.7499%, VSS 0.6643% at 120 MHz and VDD 0.8331%, VSS 0.7380%
at 133 MHz, each against 2% (run r30: VDD 0.7506%, VSS 0.6648% and VDD
0.8339%, VSS 0.7385%).

The top's cells: 9,695 synthesized (9,703 in run r30), 335,865 um2 at
sign-off (333,485), wire 1.921 m (1.786 m). Utilization is 54.9% of the free
core area (band 53 to 55%, run r30 54.5%), and the lane is release 3.0's at
50.6%. Spares: 162 of 15,263 cells (1.06%), no row point beyond 133.4 um of
a complete group. Scan: 19 ``clk_core`` chains of 634 to 636 flops and one
``clk_reg`` chain of 95, a full load in 636 shift cycles. The coarse gates'
enables meet the gates' clock at 7.5 ns with +3.67 to +4.80 ns (``make
gate-timing``, routed).
