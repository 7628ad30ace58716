r08: power of the final netlists
================================

The project's power checks were run with ``make power-checks`` on a clean
export of commit b59743a, with the testbench as committed there. They took
27 minutes, 10 of them for ``make power`` and the rest for the fault cases.
They read the routed netlists in the build folder, ``build/ed_lane/final.v`` (md5 871b60ca..., written 14:26) and
``build/bungay_ed/final.v`` (md5 7fc21c09..., written 14:21), the same as in
run r07, with the lane's netlist linked for each of ``u_lane0`` to
``u_lane3``. Parasitics are the flow's own extraction in the final stage
(``build/LEVEL/final.spef``, the platform's RC rules), read once for the top
and once for each lane instance. No driver was left without parasitics. The
sign-off runs' typical-corner extractions were not used, because the lane's
predates its current layout. Power is taken at the typical corner
(sg13g2_stdcell_typ_1p20V_25C with the flow platform's cell Liberty, and the
kit's typical SRAM Liberty) with the top's constraints in mode func.

Each of the testbench's runs ``workload``, ``power_all_disabled`` and
``power_one_lane`` was simulated twice on the netlists, in four states with
the kit's cell and SRAM models and no delays. The first pass finds the power
window that the run prints, and the second writes the design's activity as
VCD from the window's start and is cut at its end. Both passes must end in
BENCH PASS with the same window. A probe around the testbench counts each
SRAM's enables at its clock edges, and its A_MEN whenever it is not low. The
``compare_lengths`` run prints no window. There the probe counts a lane's
A_MEN enables and compared words from the lane's acknowledge of the counter
clear to the testbench's read of L_READS, with the stream stopped at both
ends. OpenSTA reads the activity of every pin, clock pins included.
Glitches are not counted.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - Run and window
     - Standard cells
     - SRAMs
     - Total
     - Of full load
     - Target
   * - ``workload``, 9,000.8 cycles
     - 59.60 mW
     - 1.45 mW
     - 61.05 mW
     - 100%
     -
   * - ``power_all_disabled``, 3,000.1 cycles
     - 4.57 mW
     - 0.09 mW
     - 4.66 mW
     - 7.67%
     - at most 15%, met
   * - ``power_one_lane``, 3,000.0 cycles
     - 15.29 mW
     - 4.35 mW
     - 19.64 mW
     - 25.66%
     - at most 35%, met

Activity covered all 289,382 pins in every run. Full load is 25.9 mW
sequential, 20.7 mW combinational, 13.0 mW clock and 1.45 mW SRAM. With the
SRAMs counted the two ratios are 7.64% and 32.18%.

Clock gates
~~~~~~~~~~~

Every register clock pin is traced back through buffers and inverters to a
port. A gate counts when its enable is not constant and its test enable is
held low in mode func. Of 12,092 flip-flops, 11,837 (97.89%) sit behind a
gate, against the specification's 90%. Every lane flip-flop is behind its
lane's gate in the top, so the flat figure says little about the lane
alone. Inside the lanes 97.10% are behind a gate of the lane, and 92.48% of
the top's own 3,392. None of the 333 gates has a constant enable. The
flip-flops without a gate are state registers, synchronizers, flags and
small counters, the largest groups being the event queues' pointers (36) and
the lane bus masters (24).

SRAM enables
~~~~~~~~~~~~

In ``power_all_disabled`` the eight lane SRAMs had no clock edge, and A_MEN
stayed low throughout, with density and duty 0 in the activity that the
power analysis read. The same holds for the six SRAMs of lanes 1 to 3 in
``power_one_lane``.

Pattern reads
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18

   * - Length
     - Lane
     - A_MEN enables
     - Compared words
     - Per word
   * - 513
     - 0
     - 273
     - 274
     - 0.9964
   * - 512
     - 1
     - 238
     - 272
     - 0.8750
   * - 1,000
     - 2
     - 276
     - 288
     - 0.9583
   * - 65,535
     - 3
     - 2,302
     - 2,304
     - 0.9991
   * - 577
     - 0
     - 276
     - 276
     - 1.0000
   * - 1,024
     - 1
     - 270
     - 288
     - 0.9375
   * - 2,047
     - 2
     - 310
     - 320
     - 0.9688
   * - 65,536
     - 3
     - 2,301
     - 2,304
     - 0.9987

Every count equals the lane's own L_READS and the testbench's figure. The
stream has no gaps there, so a compared word is a cycle. At L = 577 the
lane read once for each of its 276 words, which meets the target with no
margin. A pass there reads 9 words in 9.02 cycles, so a stream of 276 words
reads 275 or 276 times depending on where in a pass it starts (an earlier
testbench gave 275 at the same length). Over the ``power_one_lane`` window
lane 0 (L = 4,097) enabled its banks 2,999 times in 3,000 cycles, 0.9997 a
cycle.

Fault cases
-----------

Each must fail with its own message, and did::

  power-fault-missing: power: FAIL fault_missing: missing file build/power/faults/no_netlist.v
  power-fault-scope: power: FAIL fault_scope: activity for 0.00% of pins, at least 95.0% required
  power-fault-partial: power: FAIL fault_partial: activity for 79.75% of pins, at least 95.0% required
  power-fault-sram: power: FAIL disabled: u_lane3.u_bank_odd of a disabled lane: A_MEN enabled at 0 edges, unknown at 0, not low 1 times, density 0.00000e+00, duty 1.000
  power-fault-sram: power: FAIL lengths: L = 65536, lane 3: 4812 A_MEN enables (even 2406, odd 2406) for 2304 compared words, 2.0885 a word (at most 1.0), L_READS 2301
  power-fault-gates: power: FAIL fault_gates: 0.00% of flip-flops behind clock gates, at least 90.0% required
  power-fault-ratio: power: FAIL one_lane: standard cells 24.2837 mW, SRAMs 4.3540 mW, total 28.6377 mW, activity of 100.00% of pins, 40.48% of full load (at most 35%)

The scope case reads the disabled run's activity under the testbench's own
scope instead of the probe's, and the partial case leaves lane 3 out of it.
The SRAM case ties both banks' A_MEN high in the lane's netlist. The testbench
still passes on it. The ratio case leaves the lane's search path gates open
(the match-unit input register, the 16 match units' stages and the search's
last two stages), which the testbench does not see either. The comparing
lane's match units then switch as in a hunt, while full load with that
netlist rises only from 59.60 to 59.99 mW. With every gate open the
workload run itself failed on the netlist once (with the testbench then in
the working tree), because the gated registers load every cycle, so that
case is held to the gating check alone.

A probe outside the fault cases left the top's four lane gates open, so
that the disabled lanes' clocks run. The disabled run then took 9.05 mW,
15.2% of full load. The lane gates are worth about 7.5 points of the 15%
budget. It is not a fault case because it exceeds the limit by only 0.2
points.

Not measured
------------

- Only the typical corner, and only the flow's extraction. The sign-off
  command's own power and IR checks were not run here, and no IR drop was
  computed.
- The SRAM figures rest on the kit's typical SRAM Liberty and are
  estimates. One comparing lane draws 4.35 mW in its SRAMs against 1.45 mW
  at full load, because a hunting lane reads about 0.24 words a cycle (2,165
  enables in 8,999 clock edges a lane), not the two reads a cycle that the
  specification's power section assumes. The standard-cell ratios still hold.
- The windows are those that the testbench prints, rounded to whole
  nanoseconds, so they are not whole cycles. The disabled run's window
  starts at 215 ns, right after the resets.
- The netlists were built from the RTL of commit ac290a2. The RTL has
  changed since (from commit 5d86d99 on: the loss window's restart in the
  lane, when design assertions are judged, the match-unit count's source and
  packed arrays in the top), so these figures hold for the netlists as
  built, and ``make power-checks`` is due again after the next build.
