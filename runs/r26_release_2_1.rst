Runs r26 to r28: release 2.1 signed off at 120 and 133 MHz
==========================================================

In run r26 a fresh clone of commit dec36f4 into an empty build folder ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff`` (8,507 s). It built
release 2.0 (lane, views, top), the ECO of release 2.1 on it (``make eco``:
the patched sources, their synthesis, the ECO stage, views and GDS), signed
off all eight configurations and ran every project check on release 2.1 at
both grades. ``signoff run --release`` then ran on the four ECO
configurations, the lanes first. Two project checks failed, and so did the
hand-off; both faults lay in the project's scripts, not in the layouts, and
were mended in commits 39b7836 and 0361725 (below). Run r27, the sign-off
of the mended sources from a fresh clone, was cut off before its end, and
run r28 is that sign-off in full, from a fresh clone of commit 7374d18
(below): it signs release 2.1 off.

Release 2.0's layouts were rebuilt to run r24's checksums (final DEFs
642c6a23 and 5f700c6b), and the ECO lane equals the one of run r25's last
mapping (final DEF 3c31b8f9, netlist db1f7c09). The top of release 2.1 is
release 2.0's DEF, checked by its md5.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Notes
   * - ``ed_lane``, ``bungay_ed``
     - PASS, 29 and 30
     - not run
     - release 2.0 at 8.333 ns
   * - ``ed_lane_133``, ``bungay_ed_133``
     - PASS, 29 and 30
     - not run
     - release 2.0 at 7.5 ns
   * - ``ed_lane_eco``, ``bungay_ed_eco``
     - PASS, 30 and 31
     - PASS, 31 and 32
     - release 2.1 at 8.333 ns, frozen tables passed
   * - ``ed_lane_133_eco``, ``bungay_ed_133_eco``
     - PASS, 30 and 31
     - PASS, 31 and 32
     - release 2.1 at 7.5 ns

::

  SIGNOFF PASS ed_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS bungay_ed_eco: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       10 of 10 items passed, 72 s
  PASS  rtl          7 of 7 items passed, 478 s
        note: not a full proof: 282 of 7209 compare points rest on 20000 random cycles (lreg_rdata[9], lreg_rdata[10], u_compare.errors_s6[3] and 279 more)

The frozen figures of the lane: 0 cells added, removed, resized or moved, and
53 nets rerouted; ports, pins, pin order, outline, base layers, the clock
tree and the shapes of Metal5, Via4, TopVia1 and TopMetal1 with 0 changes.
The nets rerouted are the 22 new nets, 3 released nets that keep their wires
and gain a branch (``net2109``, the status select, ``net2458``, not a write
access, and ``_05127_``, not a read access), and 28 routed anew: 13 tapped
nets (event valid and code, write data bits 9 and 10 behind their hold
buffers, read data bits 9 and 10, whose port buffers moved behind the OR,
and the three flops' reset and scan enable branches), the 3 scan data nets
of the insertion points and the 12 tie nets of groups 17 to 19.
Shapes changed on Metal1 to Metal4 and Via1 to Via3 alone:

::

  added    Metal1 64, Metal2 212, Metal3 222, Metal4 18, Via1 62, Via2 135, Via3 35
  removed  Metal2 169, Metal3 75, Metal4 2, Via1 43, Via2 92, Via3 3

Cells used, by kind and group:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Group
     - SDFRBPQ
     - NAND2
     - NOR2
     - INV
     - MUX2
     - AOI21
     - Use
   * - 17
     - 1
     - 1
     - 0
     - 1
     - 1
     - 0
     - read capture, error and loss sets
   * - 18
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - decodes, clears, loss flag
   * - 19
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - error flag, read data OR

The derivation, from the patched RTL (``eco/rtl.patch``), is in the
specification's section on release 2.1: the flag's next state is
``set | (flag & ~clear)``, an AOI21 and an inverter with the clear given low;
the clear of bit 9 is ``~(select & ~not_write & wdata[9])``, a MUX2 for
``~not_write & wdata[9]`` and a NAND2 with the select; the status write is
``~(~select | not_write)``, an inverter and a NOR2; the read capture is
``~(~select | not_read)``; the loss set is ``error_set & code[1]``; each read
bit is ``register | (capture & flag)``.

Paths through ECO cells (``make eco-paths``, the flow's timing on each
corner's scaled extraction, in every mode; worst of 31 pins):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade
     - setup (bar)
     - hold, fast corner
     - hold, slow corner
   * - 120 MHz
     - +0.975 ns (0.965), ``spare_18_nand2_1_0/Y``
     - +0.108 ns, ``spare_19_sdfrbpq_1_0/Q``
     - +0.391 ns, scan data of ``spare_17``
   * - 133 MHz
     - +0.167 ns (0.157), the same pin
     - +0.108 ns, the same pin
     - +0.391 ns, the same pin

::

  paths: func 133 spare_18_nand2_1_0/Y setup 0.167 hold 0.497 slow_hold 1.450
  paths: func 133 spare_19_sdfrbpq_1_0/Q setup 2.010 hold 0.108 slow_hold 0.416
  eco-paths: PASS, 31 pins, setup at least 0.157 and hold at least 0.050 ns at both corners
  eco-paths: PASS, 31 pins, setup at least 0.965 and hold at least 0.050 ns at both corners

The worst setup path runs from ``lreg_addr`` through the status decode and
``rebuffer2113`` into the error flag's clear and 211 um to its flop. The
released paths through the tapped nets keep at least +0.120 ns (the status
select) in the same timing, above release 2.0's worst lane path (+0.082 ns
there); the lane's sign-off setup slack is unchanged.

Setup, hold and port skew before and after:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure (sign-off)
     - 2.0, 120 MHz
     - 2.1, 120 MHz
     - 2.0, 133 MHz
     - 2.1, 133 MHz
   * - lane setup
     - +0.9655 ns
     - +0.9655 ns
     - +0.1575 ns
     - +0.1575 ns
   * - lane hold
     - +0.1104 ns
     - +0.1103 ns
     - the same
     - the same
   * - top setup, hold
     - +0.890, +0.051 ns
     - +0.890, +0.051 ns
     - +0.082, +0.051 ns
     - +0.082, +0.051 ns
   * - flat setup, hold, port skew
     - +0.890, +0.051, 0.127 ns
     - +0.890, +0.051, 0.127 ns
     - +0.082, +0.051, 0.127 ns
     - +0.082, +0.051, 0.127 ns
   * - lane power at sign-off
     - 14.386 mW
     - 14.387 mW
     - 15.984 mW
     - 15.984 mW

The lane views' clock tree paths equal release 2.0's at the slow and
typical corners; at the fast corner the shortest path is 0.03 ps longer
(0.45669 against 0.45666 ns at the least slew). The top's flat arrivals at
release 2.0's 3,188 port registers, against run r24's flat timing, equal
release 2.0's to the picosecond at 2,496 of them at the slow corner and
2,853 at the fast one, and differ by at most 7 ps and 2 ps; the largest are
the lanes' ``u_registers.length`` flops, whose clock leaf runs beside new
wires. No clock wire moved (frozen ``clock_tree`` and the upper layers
pass), so the differences are the new wires' coupling to unchanged clock
wires. The 12 used spare flops of the four lanes are new port registers.

Power, from ``make power-checks`` (typical corner, estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz, 2.0 / 2.1
     - 133 MHz, 2.0 / 2.1
   * - full-load cell power
     - 60.896 / 60.898 mW
     - 67.64 / 67.65 mW
   * - lanes disabled, of full load (at most 15%)
     - 8.46% / 8.46%
     - 8.45% / 8.45%
   * - one lane comparing (at most 35%)
     - 26.33% / 26.33%
     - 26.32% / 26.32%
   * - flops behind clock gates
     - 97.70% / 97.70%
     - the same

Static drop at 1.25 times full load, both levels added, from the sign-off
runs (``make handoff``): VDD 0.757% and VSS 0.679% at 120 MHz, VDD 0.841% and
VSS 0.755% at 133 MHz, each against 2% (release 2.0: 0.757% and 0.679%,
0.84% and 0.75%).

Scan: lane chains 549, 550, 550 and 547 flops, top chains 635 to 638, full
load 638 cycles; the scan shift simulations of both netlists pass at both
grades. Spare cells after the ECO: 158 unused a lane, reach of the unused by
kind 267.4 um (flop), 274.6 (NAND2), 272.5 (NOR2), 272.3 (inverter), 267.7
(MUX2) and 267.1 (AOI21), groups with every kind unused 270.3 um; the 160 um
reach of the groups as placed, used spares included, 138.2 um.

Mutants and coverage, the same at both grades: lane 100% of all and 80% of
control mutants, lines 100% and branches 99.18%; top 100% and 90%, lines
99.28% and branches 98.96%. The history test kills 15 of 16 hand mutants of
the patched RTL; the one left decodes L_STATUS without ignoring address bits
1 and 0, which the top never sets.

The project's checks of r26 on release 2.1, at each grade: flat timing,
snapshot-gap faults, spare-cell checks with their fault cases, the top's
DEF check and its fault case, the pin table's fault case, power, the top's
floorplan check, TopMetal2, the scan, reset and memory BIST simulations of
the ECO netlists and the ECO paths with their fault case passed. The lane's
floorplan check failed at both grades:

::

  check_floorplan: FAIL macros: 2 macros: u_bank_odd.u_macro outside the core
  check_floorplan: FAIL scan_chains: lengths 0:549 1:550 2:550 3:547: spare spare_17_sdfrbpq_1_0 is on a chain; ...

The ECO stage imports the spliced DEF into a new database, which takes its
core area from the rows; they stop short of the north bank, so the check
found that bank outside the core. The stage now carries release 2.0's core
area into the import (commit 39b7836); the lane's DEF, netlists, parasitics,
views and GDS are the same to the byte. The check did not know the ECO's
used spares, whose flops belong on the chains; it now takes the list, with
two fault cases (``make final-floorplan-check-eco-fault``). ``make handoff``
then failed because its check that a report names the layout it hands over
looked for ``build/ed_lane_133_eco`` (commit 0361725 maps a 133 MHz ECO
configuration to ``build/ed_lane_eco``). In r26's clone, brought to 0361725,
``make eco`` rebuilt the same files, the lane's floorplan check passed at
both grades, its fault cases failed as they must, and ``make handoff``
passed: 88 files, the sign-off reports of the release runs, power, drop
and the scan, reset and memory BIST simulations of the ECO netlists at
each grade.

Run r27 was a fresh clone of commit 39b7836 into an empty build folder,
brought to 0361725 during the run (that commit changes the hand-off's report
script alone), with ``SIGNOFF_JOBS=6 SIGNOFF_RECORD=1 make signoff``. It
gave SIGNOFF PASS for all eight configurations in ``make signoff`` and
``signoff run --release`` passed on ``ed_lane_eco``, ``ed_lane_133_eco`` and
``bungay_ed_eco``, with the same layouts as run r26 (final DEFs, netlists
and GDS by md5). The machine then stopped: its project checks, the release
run of ``bungay_ed_133_eco`` and ``make handoff`` did not finish, and its
build folder was lost.

Run r28
-------

A fresh clone of commit 7374d18 (whose sources are those of 0361725) into an
empty build folder, beside the lock that the sign-off command compares, ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff`` (7,702 s). A first attempt
from a clone placed where the sign-off command finds no lock gave ``lock``
as not applicable; it was stopped after six sign-offs and its results are
not used. Then ``signoff run signoff/NAME.toml --release`` ran on
``ed_lane_eco`` and ``ed_lane_133_eco`` (4 cores each, each started once its
configuration had passed in ``make signoff``), then on ``bungay_ed_eco`` and
``bungay_ed_133_eco`` (3 cores each), each with its own ``--out``, and last
``make handoff`` in the same clone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Notes
   * - ``ed_lane``, ``bungay_ed``
     - PASS, 29 and 30
     - not run
     - release 2.0 at 8.333 ns
   * - ``ed_lane_133``, ``bungay_ed_133``
     - PASS, 29 and 30
     - not run
     - release 2.0 at 7.5 ns
   * - ``ed_lane_eco``, ``bungay_ed_eco``
     - PASS, 30 and 31
     - PASS, 31 and 32
     - release 2.1 at 8.333 ns
   * - ``ed_lane_133_eco``, ``bungay_ed_133_eco``
     - PASS, 30 and 31
     - PASS, 31 and 32
     - release 2.1 at 7.5 ns

::

  signoff: pass signoff_ed_lane_eco (499 s)
  signoff: pass signoff_bungay_ed_eco (636 s)
  signoff: pass signoff_ed_lane_133_eco (568 s)
  signoff: pass signoff_bungay_ed_133_eco (670 s)
  signoff: PASS
  SIGNOFF PASS ed_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS ed_lane_133_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS bungay_ed_eco: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS bungay_ed_133_eco: 32 passed; not applicable: rebuilt, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       10 of 10 items passed, 74 s
  handoff: build/handoff

All 45 steps of ``make signoff`` passed: the three builds, the eight
sign-offs and the 17 project checks at each grade, the lane's floorplan
check and the fault cases of the top's DEF, spare-cell and floorplan checks
included. ``make handoff`` passed with 88 files in its manifest. The
layouts are run r26's: final DEFs 642c6a23 (lane) and 5f700c6b (top) of
release 2.0, 3c31b8f9 of the ECO lane, ECO netlist db1f7c09.
``runs/signoff.csv``, written again by ``--record``, is the same to the
byte as run r26's. These figures were read again in run r28 and equal run
r26's: the sign-off slacks, port skews, power and areas of the eight
configurations, flat timing (setup +0.890 and +0.082 ns, hold +0.051 ns,
port skew 0.127 ns), the ECO paths (+0.975 and +0.167 ns, hold at least
+0.108 ns), power ratios (8.46% and 26.33%; 8.45% and 26.32%), gating
97.70%, drop at 1.25 times full load (VDD 0.7569% and VSS 0.6793%; 0.8409%
and 0.7547%), chains (lane 549, 550, 550, 547; top 635 to 638, full load
638), mutants and coverage. The others (frozen counts and shapes, the clock
tree views, the flat arrivals, the spares' reach, the hand mutants of the
history test) were not read again; they follow from layouts and sources
that are the same by md5.

Pictures: ``r26_lane_eco.png``, the lane with the used spares and changed
nets highlighted, and ``r26_lane_eco_zoom.png``, groups 17 to 19 along the
register block. The top's layout is release 2.0's (``r24_top_final.png``).

Not run or not checked: the kit's extra DRC rules at the release run (main
rules at both levels) and on the top in ``make signoff``; metal density; power
at corners other than typical.
