Bungay-ED design review
=======================

The architecture was reviewed before design work against the requirements
alone. Concrete cases were worked through it step by step (area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock and
power plans, and the design's own hazards), and only faults that could be
shown were reported. Every finding below was fixed before the specification
was written, and the specification carries the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1, more than one pattern read a cycle
     - L = 513, W = 9. Each pass starts on the pair (0, 1), which shares no
       word with the pair before it, so a pass reads 9 words in 8.02 cycles,
       1.12 reads a cycle.
     - serious
     - A head register holds word 0, so a pass reads words 1 to W-1 only.
     - run ``compare_lengths``, reads per compared word from L_READS and
       L_CYCLES at L = 512, 513, 577, 1,000, 1,024, 2,047, 65,535 and 65,536,
       failing above one
   * - R2, wrong word for odd w
     - L = 1,024, p = 64. Bank E holds word 2 and bank O word 1, and a
       rotation by p mod 64 gives word 2 where word 1 is expected.
     - serious
     - Rotate {O, E} by p mod 128 in seven stages.
     - run ``compare_lengths``, error-free streams at the same lengths with
       zero errors counted and none logged
   * - R3, access to a disabled lane hangs the port
     - After reset all lane clocks are stopped, and a read of lane 1 never
       gets ``lreg_ack``, so the host cannot send the enabling write.
     - serious
     - The lane bus master on the ungated clock completes the transfer itself
       (read 0, write dropped, sticky bit).
     - run ``disable``, reads and writes of every disabled lane and a load
       that includes one, each followed by a normal access
   * - R4, disabling freezes a lane
     - Lane 2 locked at a bit error ratio of 1e-3 loses its clock at once,
       leaving ``event_valid`` and ``A_MEN`` high. The log fills with copies
       and the lane resumes 64 bits off.
     - serious
     - ``enable`` and ``disabled`` make disabling a handshake. Events from a
       gated lane are masked and re-enabling starts from idle.
     - run ``disable``, a locked lane disabled twice in mid-traffic, its
       outputs and the lane's bank-enable assertion checked, then re-enabled
       with exact counts after relock
   * - R5, BIST entry breaks the ``A_BIST_EN`` rule
     - Lane 0 reads a bank every cycle when ``mbist_en`` rises, so
       ``A_BIST_EN`` changes with ``A_MEN`` high, and the lane stays locked on
       a destroyed pattern.
     - serious
     - ``mbist_en`` is synchronized, every lane is disabled through the
       handshake, patterns are invalidated, and ``A_BIST_EN`` changes only
       between idle cycles, with a wrapper assertion.
     - run ``mbist``, entered with every lane locked and the log writing,
       then a check that no lane runs before a new load. The same run on the final netlist is a hand-off
       item.
   * - R6, full search too slow for N other than 8 or 16
     - N = 24 fits a group in the pair only when p mod 64 is at most 41, so
       65,536 offsets take 3,072 cycles against 2,731.
     - serious
     - ``MATCH_UNITS`` is 8 or 16, chosen after the first synthesis.
     - run ``search``, a 65,536-bit pattern whose only match is at its last
       offset, locking one sweep of 65,536/N cycles later than at offset 0
   * - R7, north interface does not fit over bank O
     - TopMetal1 can use every other track, about 140 signals over the bank,
       and the 130 northward signals first planned plus clock, reset and scan filled
       it. Global routing would pass and detailed routing fail.
     - serious
     - Counters are captured in the lane and copied over the lane register
       bus, which runs in the side gaps. The router's TopMetal1 capacity
       matches the usable tracks.
     - run r05 of the lane, global route without overflow (TopMetal1 at 34%
       of the reduced capacity) and detailed route without violations, and
       run ``log``, which checks the snapshot bank against the lanes' capture
       registers
   * - R8, no room under the log banks
     - With the banks over lanes 1 and 2 in a 232 um strip, about 13 um of
       rows remain under each bank where 42 um are needed, and 54% top
       utilization did not follow from the outline.
     - serious
     - The log banks move to the corners with a band of rows under each.
       Channels and margins are excluded, and the strip height is derived
       from 54% with the bank as its lower bound.
     - the floorplan check in CI, and the top's placement and global route
       in run r05 of the top
   * - R9, one event port for two events
     - Threshold 10 errors in 100 words, and word k brings 12. The
       errored-word and loss-of-lock events fall in one cycle and one is lost
       without being counted.
     - minor
     - A loss of lock travels in the event of the errored word that caused
       it (code 2).
     - run ``log``, losses of lock at a window boundary and on a 12-error
       word, checked against the model entry by entry

Two risks were noted without a fault shown: the front-end output path, which
has 2.68 ns including the lane's clock latency against the top's mean, and the
top's static drop, 13.2 mV at full load from six taps, which needs a power
figure. Both are checked by sign-off timing and IR.

Second review
-------------

A second review of the architecture found six more cases. Each held for the
architecture as first drawn and is fixed by a rule that the specification
states.

.. list-table::
   :header-rows: 1
   :widths: 16 32 32 20

   * - Case
     - Failing case
     - How the design handles it
     - Covered by
   * - False hit hides the true offset
     - N = 16, L = 512, 256 ones then 256 zeros, tolerance 2, verify errors
       0. Offset 195 matches within 2 errors and wins its group over the true
       197, fails verify, and a sweep that moves on by N never locks a clean
       stream.
     - After a failed verify the same held word resumes at the failed offset
       plus one with lower offsets of the group masked. The sweep moves on by
       N only when the group has no untried hit.
     - run ``search``, a fixed 512-bit pattern with a false hit at offset 81
       in the group of the true offset 86, locked within one sweep and
       without a slip
   * - Disable just after a snapshot
     - The host takes a snapshot and at once disables a lane whose counts
       have not yet been copied, so they read as zeros.
     - The snapshot command is acknowledged only when every enabled lane's
       counters are in the snapshot bank, and a BIST start waits for the copy.
     - run ``disable``, a snapshot followed at once by disabling a lane,
       with exact counts
   * - Register-port reset during a transfer
     - ``rst_reg_n`` cuts a write that the core has already seen. The next
       request changes the held address while the core is writing, so a wrong
       register is written.
     - The holding registers have no reset, and after the reset no request is
       taken until a synchronized busy flag shows that the core has finished
       the old transfer.
     - runs ``reset_reg`` and ``reset_both``, the reset in each of 48
       positions of a transfer, followed by an access in the first cycle
       after it
   * - Memory BIST overwrites the log
     - BIST writes both log banks while their entries stay valid, and the
       host goes on reading march data as events.
     - Host log reads are finished and held, both banks' counts and ownership
       are reset, and the discarded entries are added to the lost-event
       counts before ``A_BIST_EN`` rises.
     - run ``mbist``, both banks full and events lost, then BIST while the
       host reads, with LOG_LOST checked against the unread events
   * - Bit slip takes effect late
     - The front end applies a slip after the next search word is held, so
       every verify of that word fails.
     - A slip is issued only after a sweep with no lock. Words are discarded
       for the slip wait, the front end's specified maximum response time,
       before the next search word is held.
     - run ``search``, a slip applied 36 cycles late within a wait of 40,
       then lock
   * - Timestamp field too narrow
     - An event entry has 36 timestamp bits, which wrap every 573 s, so
       events further apart cannot be ordered in time.
     - A time entry with the full 48-bit timestamp starts each bank and is
       written before any event whose upper bits differ from the last logged
       in that bank.
     - run ``log``, the timestamp set just below a 2\ :sup:`36` boundary
       through TIME_LO and TIME_HI, with time entries checked across it

Outline review
--------------

The lane's width was made a derived size, solved for the block's 2.5:1
outline, and that derivation was reviewed against the requirements apart
from its writing. The figures were recomputed from the floorplan scripts and
the layouts of run r12, without running the flow or sign-off. Pins over
bank O, the side-gap tracks, the front-end pins under bank E, the channels,
the strip and the taps showed no fault. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Small area margins
     - Solved with the lane's growth of run r12 (1.095) instead of run r11's
       (1.085), the die areas come to 927,600 and 5,213,500 um\ :sup:`2`,
       and 1.5% more cell area in both levels breaks both limits.
     - medium
     - None to the layout, which meets both limits. The specification gives
       the margins, and sign-off's die-area goals hold them.
     - sign-off goals ``die_area_um2`` of both levels
   * - Ring spacing in the margin row
     - The rings are 6 um apart, so they take 30 um of the margin and leave
       9.36 um for pins, not 29 and 10 um as the specification said.
     - low
     - Specification corrected.
     - none needed
   * - Bank position in the lane
     - The banks stand 37.86 um from the lane's west edge and 37.34 um from
       its east edge, not centred at 37.60 um.
     - low
     - Specification corrected.
     - none needed
   * - Empty rows in the strip's corners
     - 108 rows beside the log banks (about 9,700 um\ :sup:`2`) hold no cells
       and count as free area.
     - low
     - Stated in the specification, since the top's utilization stays
       within its band.
     - floorplan check, utilization 53 to 55%
   * - Buffers in the channels
     - The cell area counts 3,193 um\ :sup:`2` of buffers in the channels and
       the port band, whose area is left out of the free area (54.04%
       against 53.52%).
     - low
     - Stated in the specification's definition of utilization.
     - floorplan check
   * - Stale track budget figures
     - The TopMetal1 budget still gave 2 x 56 side-gap tracks and the global
       route of run r05.
     - low
     - Specification updated to 78 and 77 tracks and run r12.
     - none needed

Release 1.1 review
------------------

The L_LOSSES change was reviewed against the interface and the change
request apart from its writing: the RTL patch, the ECO script and the ECO
netlist. Cases were worked cycle by cycle, with c the cycle of the loss word
at ``rx_data``, d = c + 7 the cycle in which the lane decides to leave lock,
and the event presented in d + 1. The review simulated the patched RTL and
the ECO netlist at lane level (identical results, including reads of all
4,096 byte addresses), checked the netlist's counter, read path, gate enable,
reset and scan connections with a SAT proof, and ran the scan shift
simulation on the ECO netlist. Three findings were made. The cases that
showed no fault are listed after them with the test that covers each. The
targets named here are those of release 1.1 (commit fe74535); from release
2.0 the proof runs as ``make losses-proof`` and the netlist simulations as
``make sim-checks``, on the RTL that includes the change.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Clear at the edge of a loss
     - L_CONTROL[2] performed in cycle d. The lane leaves lock at the edge
       ending d, where the clear wins for the word counters, but the count
       took the event at the next edge and read 1, against the other
       counters' rule.
     - minor
     - The counters' clear also acts on L_LOSSES one edge late, through a
       flip-flop that delays it. A loss that leaves lock at the edge of a
       clear is not counted.
     - ``make eco-proof`` (clear at its own edge and the next), and the
       fault case without the delayed clear, which fails it. The testbench
       cannot place a clear in a given lane cycle.
   * - Scan chain lengths
     - The new flip-flops lengthen lane chain 3 (``scan_in[4n+3]``), and the
       integration notes still gave 544 for every lane chain. A shift
       simulation held to 544 fails on that chain.
     - minor
     - Integration notes give the release 1.1 lengths.
     - ``make sim-checks ECO=1``, chains traced in the ECO netlist
   * - Released pins behind new buffers
     - The repair of the new paths put 57 input pins of released cells
       behind 16 new buffers (the ``lreg_ack`` output buffer, scan enable,
       test mode, reset branches, address nets). Function was unchanged.
     - minor
     - Every released net that new cells read is tapped by a buffer at its
       driver, released cells and nets are not touched by the repair, and
       the ECO script fails if any released pin other than the 16 read-data
       inputs and one scan input is on another net.
     - the ECO script's check, seen failing with 39 such pins before the
       released nets were kept from the repair
   * - Run rising meeting a count
     - Cannot occur: an event in cycle x needs run at 1 in x - 1, and the
       write that raises run acknowledges in the next cycle.
     - none
     - none needed
     - test ``losses``, clear by run rising
   * - Run falling in lock
     - Run at 0 written in d - 1: no event and no count. Written in d or
       d + 1: the event is presented and counted.
     - none
     - none needed
     - test ``losses``, run falling in lock
   * - Disable in lock
     - ``enable`` low in d - 1 or d: no event and no count. Low in d + 1:
       counted at the edge that raises ``disabled``, with the lane's clock
       still running for that edge. The count is kept while the clock is
       stopped.
     - none
     - none needed
     - test ``losses``, disable in lock and enable again
   * - Reset and scan of the new flip-flops
     - All have the asynchronous reset of the lane's other registers. They
       are scan flip-flops on one chain with ``scan_en`` and ``test_mode``
       where the other flops have them.
     - none
     - none needed
     - test ``losses``, core reset; ``make sim-checks ECO=1``, scan shift
   * - Read path
     - For every address the read data equals the released value ORed with
       the count under an acknowledged read of 0x060. Bits 31:16 read 0 and
       address bits 1:0 are ignored. A read in the cycle of a count returns
       the value before it.
     - none
     - none needed
     - test ``losses`` in every lane's window; ``make eco-proof``, read
   * - Saturation and the clock gate
     - The count holds at 65,535, and the gate opens on an event, a clear
       or reset. ``event_valid`` is high one cycle an event, so no loss is
       counted twice.
     - none
     - none needed
     - ``make eco-proof``, saturation from any state

After this review, the ECO's layout moved the clock of the delayed clear to
another leaf of the lane's clock tree, that of the acknowledge flop beside
it, because on the net of the register block's clock gates it clocked
0.43 ns ahead of the lane's other port registers (run r15). Its function,
reset and scan connections are as reviewed; the review was not repeated on
that layout, whose equivalence with the patched RTL's synthesis sign-off
proves.

Release 2.0 review
------------------

The plan for release 2.0, the 133 MHz speed grade on a new base layout, was
read against the requirements and release 1.1's documents and run records.
Five faults were found. Each was fixed in the plan before the work began,
and each has the test or run named below. The figures of those runs are in
the run records r17 to r22.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10, the additions overflow the utilization bands
     - Release 1.1 fills 50.5% of the lane and 54.6% of the top, about
       2,700 um2 short of each band's top. A registered event input in each
       of the four queues (104 flops, about 6,600 um2), a 32-bit log read
       stage and the spare cells take the top to about 56.6% before any
       repair at 7.5 ns.
     - serious
     - Fixes without added flops are preferred (placement, logic, sizing, a
       two-cycle path only where the design guarantees it). Spare cells
       count in the band and are mostly small gates. A fix that adds
       registers first recovers area in its level.
     - the floorplan check's utilization bands on the final layouts, and the
       cell area that each fix and the spare cells add (runs r17 and r18)
   * - R11, a registered event input moves every log timestamp
     - Lane 3 locked, an errored word on ``lane3_rx_data`` in cycle c. An
       entry takes the timestamp of the cycle in which the lane presents the
       event. A register ahead of the queue writes it one cycle later, one
       count too high.
     - serious
     - Any stage on the event path carries the timestamp, gate mask and BIST
       state of the presenting cycle, or the path is fixed without a stage.
       The event path was closed at 7.5 ns without a stage (run r17).
     - test ``log`` and the snapshot test against SNAP_TIME on the RTL and
       on the final netlist (sign-off's bench and gatesim)
   * - R12, sync and slip against the lanes' clock balance
     - At 8.333 ns ``lane1_sync`` has +0.88 ns, about +0.07 ns at 7.5 ns only
       because the lanes' registers clock about 0.2 ns ahead of the top's
       mean. In run r12 the tree stage's estimate put the top's registers at
       2.35 ns against 2.99 ns routed.
     - serious
     - Margin is found in the output path itself. The tree stage reads the
       arrivals on estimates with sign-off's extraction values, a routed trim
       removes the rest and is recorded, and the lanes' lead over the top's
       mean is an explicit target (0.1 ns) inside the port-skew rule. The
       stage's last round reads the arrivals on a fresh global route of the
       legal placement, with the trunks on Metal4 and above and a tree cell
       at least every 400 um; its estimates came within 0.04 ns of the routed
       arrivals and no trim was needed (run r21).
     - flat timing of the top with its lanes at both clocks in every mode
       and corner with the port skew, and the tree stage's arrivals against
       the routed ones (runs r19 and r21)
   * - R13, a registered lane reset
     - Lane 2 locked, ``rst_core_n`` falls. With each region's reset behind a
       register, ``sync``, ``slip``, ``trigger`` and ``A_MEN`` stay up a
       cycle, and reset registers on the chains would fire during shift.
     - serious
     - Only the ``~rst_n`` term of the clock gates' enables may be retimed,
       and every flop keeps its asynchronous reset. The lane's path from
       ``rst_n`` to the cycle count's clock gate met 7.5 ns by the layout's
       repair, so no term was retimed (run r17).
     - test ``reset_core``, and the reset and scan shift simulations of the
       final netlists at both clocks
   * - R14, the 8 ns bounds at 7.5 ns
     - The 8 ns crossing bound is not less than one 7.5 ns period, the
       bounds on ``rst_core_n``, ``rst_reg_n`` and ``mbist_en`` fail the
       133 MHz constraints check, and the reset's minimum low time comes to
       44 ns needed against 45 ns at 7.5 ns.
     - serious for the 133 MHz sign-off
     - Every ``set_max_delay`` of the 133 MHz constraints is 7.0 ns. The
       specification, interface and integration notes give each derived
       figure for each grade.
     - the 133 MHz configurations' constraints and crossings checks, and the
       reset simulation of the final netlist at 7.5 ns

Found at the 133 MHz sign-off
-----------------------------

One fault was found by the sign-off run of release 2.0 rather than by the
review. It lay in the testbench, whose correction was tried on a copy (run
r23) and is part of the testbench from release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15, the log test's snapshot-gap bound
     - The log test requires two SNAP_TIME values to differ by at least 500
       and less than 2,500 ``clk_core`` cycles. Between the two snapshots the
       test makes 81 transfers on the 20 ns register port and waits 500
       cycles: 2,576 cycles at 7.5 ns and about 2,472 at 8.333 ns (run r22).
       The bound is a figure of the test's own traffic at one clock ratio,
       and the interface document bounds no gap. R14's fix did not reach the
       locked testbench.
     - serious for the 133 MHz sign-off
     - The upper bound gives way to brackets from the harness's own count of
       ``clk_core`` cycles at each COMMAND and TIME_LO write's request and
       ``reg_ack``, about 80 cycles wide at any clock ratio; the lower bound
       stays. Tried on a copy at both clocks (run r23), then taken into the
       testbench.
     - the log test at both clocks and its four fault cases (``make
       gap-faults``); closed by the release run of release 2.0 (run r24),
       in which all four configurations give SIGNOFF PASS with nothing
       pending

Release 2.1 review
------------------

The plan for release 2.1, the history flags of L_STATUS made in metal on
release 2.0's spare cells, was reviewed before the work began. Four faults
were found, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16, the top's frozen start
     - The top does not change, so a start at release 2.0's final top
       database equals the final layout, which sign-off refuses. A netlist
       start serves only ports, netlist, clock tree and logic.
     - serious
     - The top starts at release 2.0's final netlist with those four kept,
       and a project check holds its final DEF to release 2.0's md5.
     - the frozen check of ``bungay_ed_eco`` and ``bungay_ed_133_eco``;
       ``make top-def-check``, and ``make top-def-faults``, which fails on a
       DEF with one cell moved one site
   * - R17, an incremental route moves frozen wires
     - TopMetal1 carries the lane's clock, reset, scan enable and the buses
       over the banks. The router moves neighbouring nets and clock trunks
       even when they are marked fixed (release 1.1 rerouted 215 nets), which
       changes the frozen layers and the lane's clock insertion delay that the
       top's tree is balanced to. No diode can be added for an antenna.
     - serious
     - The changed nets are routed alone, on Metal1 to Metal4, in a session in
       which every other net is special wiring with its shapes, and spliced
       into the patched DEF; reset and scan enable come from buffered branches
       inside the lane; antennas by bridges on those layers.
     - the lane's frozen check with base layers, clock tree and the four upper
       layers; the lane views' clock tree paths against release 2.0's;
       antenna and DRC at sign-off
   * - R18, the flags' read and clear on the register bus
     - ``lreg_addr`` and ``lreg_wdata`` enter at the west end of the north
       edge and ``lreg_rdata`` leaves, registered, at its east end. Two 1x
       spare gates and a detour in the read multiplexer of bit 9 or 10, or
       between ``lreg_wdata`` and the flags, can miss 7.5 ns with no sizing or
       buffering left.
     - serious at 7.5 ns
     - The read and write paths and the load on each tapped net are timed on
       release 2.0's lane before the groups are chosen (read multiplexer of
       bit 9 at 0.08 ns in the flow's timing), the read is captured in a spare
       flop at the edge that loads ``lreg_rdata`` and ORed after it, and every
       path through an ECO cell keeps release 2.0's worst lane slack of its
       grade and 0.050 ns of hold.
     - ``make eco-probe``; ``make eco-paths`` at both grades in every mode,
       with its fault case; the ECO configurations' slack check; flat timing
       of the top with the new lane views
   * - R19, the spare-cell check on used spares
     - The check holds every spare to its ties and open outputs, so it fails
       on the used ones, and its reach to a complete group grows to about
       270 um in the lane's north-east corner.
     - serious
     - The check takes the ECO's list of used cells, holds the unused ones to
       ties and open outputs, each used one to the list's nets, and reports
       the unused spares' reach by kind.
     - the spare-cell check of the ECO lane, and its fault cases: an unused
       spare's input moved, a used one's input moved, a used one deleted and
       a pin left out of the list

The change and its layout were then read against the interface document by
a reviewer who had not written them. The gate logic was compared with the
RTL patch over every input combination, and a gate-level bench of the ECO
lane forced the event nets. No fault of function was found. These cases
were found sound: a set meeting a clear or a read, reset with the clock
stopped, a disabled lane, scan shift and memory BIST, and ``lreg_rdata`` at 0
outside an acknowledged read. The findings:

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20, three flops with no partner in the RTL check
     - The flags and the read capture are the spare flops
       ``spare_19_sdfrbpq_1_0``, ``spare_18_`` and ``spare_17_``, which the
       check against the RTL cannot pair by name with ``history[1:0]`` and
       ``status_read``. Started from unrelated states, they make
       ``lreg_rdata[10:9]`` differ, and 280 registers fail as undecided.
     - serious for sign-off
     - The three RTL registers are listed under ``retimed`` in the lane's ECO
       configurations; equivalence with the synthesis of the patched RTL
       proves them register by register.
     - the ``rtl`` and ``equiv`` checks of ``ed_lane_eco`` and
       ``ed_lane_133_eco``
   * - R21, the path report's pins and corners
     - The report of paths through ECO cells held hold at the fast corner
       alone and left out the flops' reset pins.
     - minor
     - Hold at both corners and the reset pins' recovery and removal are
       reported and held to the bars. Scan enable is constant in every mode.
     - ``make eco-paths`` and ``make eco-paths-fault``
   * - R22, the probe's empty report
     - The report of the paths before the change held headings and no paths.
     - minor
     - The paths are written to the report, and a missing one fails the probe.
     - ``make eco-probe``
   * - R23, outputs no longer straight from registers
     - ``lreg_rdata[10:9]`` now pass two or three gates after three registers.
       After the edge that ends an acknowledged read of L_STATUS in which an
       event sets bit 9, the bit rises about 0.4 ns before the capture falls,
       a pulse after the master's sampling edge. The master samples only at
       that edge (flat hold at its read-data flops at least +0.337 ns).
     - minor, document
     - The interface document states the exception in the lane's port table.
     - flat timing of the top with the new lane views, hold at the master's
       read data
   * - R24, scan chain lengths in the integration notes
     - The traced lane chains are 549, 550, 550 and 547 flops and the top's
       chains through lanes 635 or 636, where the notes gave 549, 549, 549
       and 546, and 635.
     - minor to moderate
     - The notes give the new lengths, and the scan shift simulation runs on
       the traced chains.
     - ``make sim-checks ECO=1`` at both grades
   * - R25, the lanes' gates during the core reset
     - The interface document gave the lanes' gates as closed under
       ``rst_core_n``; the gate control holds them open while the reset is
       asserted, so that a reset without a clock edge still clears the lanes
       in simulation, and they close as it ends. The flags clear
       asynchronously either way.
     - minor, document
     - The interface document's reset table says so.
     - the reset simulations of the final netlists

Release 3.0 review
------------------

The plan of release 3.0 was read against the requirements, release 2.1's
documents, RTL and run records before design work. Four faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26, coarse-gate wakes that name starts only
     - Memory BIST waits in DONE for the synchronized ``mbist_en`` to fall.
       With the group idle in DONE and its gate closed, the synchronizer
       inside the unit sees no edge and ``mbist_done`` stays high. A lane
       presents its last event in the cycle after its enable falls, and a
       log gate keyed to enabled lanes drops it, unwritten and uncounted in
       LOG_LOST. ``bist_entry`` ends an idle load between two LOAD_DATA
       writes.
     - serious
     - Each enable is the group's busy flag or an input away from its idle
       value, ends and tails included: ``mbist_en`` both ways through a
       synchronizer on the ungated clock, with DONE counted as busy; the
       lanes' masks, which stay high for the cycle after a lane's enable
       falls; queues, swap, BIST clear and read; ``bist_entry`` at the
       loader; the masters' three starts and their outstanding transfers.
     - ``make gate-proof`` and ``make gate-proof-fault``, one fault case
       for each listed term; the locked ``mbist``, ``disable`` and ``log``
       runs at both grades; the memory BIST simulation of the final
       netlists
   * - R27, no area for the gates in the top
     - Release 2.1's top stood at 54.7% of a fixed outline against its
       band's 55% ceiling, about 1,800 um2 of cells, and eight gates with
       their enables, trunks and repair take about 1,900 to 2,200 um2.
     - serious
     - The recovery was named first: one request choice in the top for all
       four masters, and the register file's read-data masks and choice
       made an OR, for 3,290 um2 of synthesized area less than release 2.1
       with the gates in. The trial was placed and read with the floorplan
       check before the layout was judged.
     - the floorplan check of the trial placement and of the final layout
       at both grades
   * - R28, a power breakdown that cannot show the target is reachable
     - The netlist is flat and the power check reports level and part
       alone, so the tree's share by unit, which the coarse gates save, is
       not defined.
     - serious
     - Tree cells go to the units below them by sink count and logic cells
       to the unit of the flops they drive, the rest is reported, and the
       parts sum to the total within 0.5%. The saving was estimated on a
       placed trial before the full layout.
     - ``make power-breakdown`` and its fault case, then the power checks
       of the final netlists at both grades
   * - R29, a four-state check that can fail for good
     - The locked ``search`` run (seed 8) fails in the four-state simulator
       at 150,636 ns on releases 2.0 and 2.1, cause unknown. If the cause
       lies in the harness, a check that runs it fails in every
       ``make signoff``.
     - serious
     - The cause was found on release 2.1's RTL: the run's last check wants
       a relock for every loss, but stops the streams 200 cycles after
       random errored words, and lane 1's second, correct loss leaves it in
       verify. The check lists that run as a miss with its cause, fails on
       any other failure or on that run passing, and a patch of the test is
       kept for the lock.
     - ``make four-state`` and ``make four-state-faults`` at both grades

The gated RTL was then read against the interface document by a reviewer
who had not written it, case by case: a register access, an event, a
snapshot, a BIST start or end, a reset, a disable or a change of
``test_mode`` meeting a closed gate, scan shift and capture, the shared
request choice, the read-data OR and the history flags' read. A random
side-by-side simulation of the gated top against release 2.1's RTL, kept
outside the project, compared every port, lane bus, log bank input and unit
register each cycle over 64 million cycles and found no difference. No fault
of function was found. The findings:

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30, documents that give release 2.1's clocking
     - The interface document and the specification said each bus master
       runs on the ungated ``clk_core``. Behind its coarse gate a master's
       clock has no edge after reset until a transfer starts. The
       specification had no text on the coarse gates.
     - minor, document
     - The interface document's lane register bus and the specification's
       release 3.0 section give the gates, their groups and enables.
     - none (document)
   * - R31, the log gate's comment
     - The comment placed a lane's last event in the cycle after its gate
       enable falls. The lane presents it in the cycle after its enable
       falls, while the gate enable and the mask are still high. The enable
       term is right.
     - minor, comment
     - The comment says so.
     - none (comment)

Found sound by the same reading, each with what covers it: every start and
answer flag in its gate's enable (the locked ``disable``, ``log`` and
``mbist`` runs and the gate proofs); an event in the cycle in which a lane's
enable falls (the gate proof's mask term alone, since no locked run presents
an event there); SNAP_TIME with the timestamp on the ungated clock (the
locked ``log`` run and the snapshot proof); BIST start and end, with
``mbist_done`` and ``mbist_fail`` falling two or three cycles after
``mbist_en`` (the locked ``mbist`` run, which allows 16 cycles, and the gate
proof of the BIST unit); reset with every gate open while ``rst_core_n`` is
asserted (the locked reset runs); lane disable and enable (the locked
``disable`` run); every gate forced on by ``test_mode`` (the scan shift
simulation and the capture timing of the final netlists); the shared
request choice, whose three requesters start only in one state of one
register transfer (the assertion ``one_unit_requests`` in every locked run);
every source of the register file's read-data OR at 0 outside its answer
(the locked runs' register checks); and the history flags' read, which the
master samples at the same edge and value as in release 2.1 (the locked
history test at both grades).

Release 4.0 review
------------------

The plan of release 4.0, the long-pattern configuration, was read against
the requirements, release 3.0's documents, RTL, model, testbench, flow
scripts and run records, and the 1024x64's views, before design work. Five
faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32, no room in the log entry for a 17-bit position
     - A 131,072-bit pattern in lock with an errored word at offset
       100,000. Release 3.0's 64-bit event entry is full (type 1, lane 2,
       code 2, position 16, errors 7, timestamp 36), so the offset is logged
       as 34,464 or the entry needs 65 bits.
     - serious
     - In the long-pattern configuration the position takes bit 35 from the
       timestamp (position [58:42], errors [41:35], timestamp 34:0), and a
       time entry goes before every event whose timestamp bits 47:35 differ
       from the bank's last. The interface document has one entry table per
       configuration.
     - the ``long_patterns`` test of the depth patch (events at offsets
       65,535, 65,536 and 131,071, and across a carry into bit 35), run on
       the long-pattern RTL in both simulators by ``make bank-depth``
   * - R33, release 3.0's checks tied to release 2.1's views and power
     - The pin-view check holds every layout to release 2.1's outline, lane
       size, SRAM places and taps, the power summary holds each run to
       release 2.1's milliwatts, and no test printed the locked goal's
       ``longest_sweep_cycles``.
     - serious
     - Each check has a reference by configuration: ports, pin order along
       each edge, sides and layers equal release 3.0's, and outline, SRAM
       places and taps a table of the long-pattern layout's own first closed
       layout. Power is held to the requirements' ratios with release 3.0's
       figures beside them. The bench prints ``FIGURE longest_sweep_cycles``
       from the sweep of a 131,072-bit pattern.
     - the floorplan check's pin order and tap items on the placed trial
       (run r32); the figure from the depth patch's ``search`` run (8,192 on
       the long-pattern RTL). The pin-view table of the first closed layout,
       the power checks of its final netlists and the sign-off goal on
       ``bench_longest_sweep_cycles`` follow with the layout
   * - R34, CI run time
     - ``make ci`` took about 25 minutes with four configurations, and two
       more levels, long loads and sweeps, proofs at new widths and early
       sign-off of two more levels came to 35 to 40 minutes by count.
     - serious
     - CI runs the bench once per RTL configuration (the long-pattern one
       through the depth patch on a copy), the proofs at both widths, early
       sign-off of the long-pattern levels from their synthesized netlists,
       and release 3.0's lane as the one partition placed, in groups side by
       side, each step's time printed.
     - CI's own step times, printed by its script
   * - R35, an unlocked model and testbench give up independent
       verification
     - A depth edit in an unlocked bench can weaken release 3.0's checks
       unseen while main keeps signing release 3.0 off, and the long-pattern
       checks would be written by the RTL's author.
     - serious
     - Release 3.0's model and testbench stay locked. The interface
       document's long-pattern section was written first, and the model and
       bench take the depth from it as a parameter, written apart from the
       RTL, with release 3.0's depth as the default and one harness. The
       change is a patch for the lock, ``tests/cases/bank_depth.patch``.
     - ``make bank-depth`` at both grades (every locked run on release
       3.0's RTL with the patch, with logs equal line for line to the locked
       bench's, and every run on the long-pattern RTL in both simulators),
       ``make bank-depth-fault``, and the lock comparison in every sign-off
   * - R36, release 3.0's outline scripts give the wrong outline
     - The lane's solver passed its own pattern bank to the top's plan as
       the log bank, and the common outline script fixed release 3.0's lane
       width, rows and strip for every level. With a 1024x64 the top came to
       2.74:1 at 49.4%.
     - serious
     - The top's plan carries the log bank's own size, release 3.0's fixed
       outline applies to release 3.0's configurations only, the lane has
       rows beside its banks behind a 7.56 um side halo, and the solver
       takes, within 2.4:1 to 2.6:1, the lane width that brings the top
       nearest 54%.
     - the floorplan check of the placed trial (run r32: 2.451:1, lane
       50.0%, top 54.1%, channels 27.84 um) and ``make
       floorplan-128k-fault``; the final layouts follow

The long-pattern RTL was then read against the interface document apart
from its writing: lengths at the bounds, field widths, the pointer's wrap,
the search, the log entry and time entries, memory BIST's end at both
depths, reset, ``test_mode`` and the read capture. Cases in doubt were
settled by simulations and proofs kept outside the project. No fault of
function was found. The findings:

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R37, gate proofs at release 3.0's widths only
     - The coarse gates' proofs built the event log, the BIST controller and
       the loader at 16, 9 and 17 bits, so the log banks' new mask
       (addresses below 512) was always true and never seen to switch.
     - minor, verification
     - The proofs and their fault cases run a second time with the
       long-pattern widths.
     - ``make gate-proof`` and ``make gate-proof-fault`` in both
       configurations
   * - R38, the timestamp row of Requests that meet
     - The row says a jump in bits 47:36 brings a time entry. In the
       long-pattern configuration it is bits 47:35.
     - document
     - The long-pattern section says so.
     - the ``long_patterns`` test's carry into bit 35
   * - R39, the sweep's figures at 131,072 bits
     - The section gave 8,192 cycles but not the last offset's candidate
       (8,197 cycles) or the interval of sweeps without a hit (8,198), which
       a test of the longest pattern needs.
     - document
     - The long-pattern section gives both.
     - the depth patch's ``search`` run on the long-pattern RTL
   * - R40, lengths with bits above the field
     - 0x40200 written to L_LENGTH reads 512 and commits, as 0x20200 does
       in release 3.0, while the section said only that lengths outside 512
       to 131,072 are illegal.
     - document
     - The section says that a length is its field's value.
     - none (document)

Found sound by the same reading, with what settled each: lengths 511 to
131,073 at L_LENGTH, L_COMMIT and LOAD_LENGTH, L_PADDR modulo 4,096,
LOAD_STATUS's count and CONFIG (private simulation, and the
``long_patterns`` test); the pointer's wrap at lengths of 512 to 131,072,
multiples of 64 and not, with events at word W-1 and across the wrap
(private simulation); one pattern read a compared word at most (private
simulation); the sweep of 8,192 cycles and the first verify compare 6
cycles after a hit (private simulation, and the ``search`` figure); event
positions at [58:42] and full timestamps rebuilt from the entries (private
simulation, and the ``long_patterns`` test); memory BIST of 5,152 and
10,272 cycles, the log banks never accessed above address 511 and a stuck
cell found in the right status bit in each kind of bank (private
simulation, and the ``bist_time`` test with cells stuck at words 512 and
1,023); reset from a four-state start (the project's reset simulation on a
private copy); release 3.0's behaviour at 512 words (a private equivalence
proof of both levels against release 3.0's RTL, and synthesis to release
3.0's netlists byte for byte); and the widths, the pointer's one-cycle
update, the gates, ``test_mode`` and the read capture (reading only).

Release 3.1 findings
--------------------

Three items of release 3.0's top were found after its sign-off. Release 3.1
mends the two faults in the top's RTL, which the long-pattern top shares,
and measures the third on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41, BIST entry in the cycle in which the core takes a request
     - All lanes enabled and idle, a read of lane 1's L_SEARCH, and
       ``mbist_en`` synchronized high in the cycle in which the crossing's
       core side takes that request. ``host_idle`` is still 1, BIST mode
       begins, and the lane's bus master starts the access as the lane's
       enable falls, so the transfer runs across the disable handshake and
       ``enable_steady`` fails. An L_PDATA or L_CONTROL write through a
       window does the same.
     - serious
     - ``host_idle`` is low in the cycle in which the crossing's core side
       takes a request, as well as while the access starts and runs.
     - the test ``bist_entry_take`` (``make top-port-faults`` and its fault
       case, both simulators, both grades, run r35)
   * - R42, REG_STATUS after a reset of the ``clk_reg`` side alone
     - The core ready for 2 us, ``rst_reg_n`` low for 80 ns, and a
       REG_STATUS read raised in the first ``clk_reg`` cycle after the reset
       or held across it. It reads 0, the ready synchronizer's reset value.
     - moderate
     - REG_STATUS is answered once the synchronizer has sampled twice since
       the reset, within three ``clk_reg`` cycles of the reset's end.
     - the test ``reg_reset_status`` (as above)
   * - R43, an unmeasured delay under the ``rst_core_n`` minimum
     - The 133 MHz minimum of six cycles held only while the reset tree to
       the core's acknowledgement took under 6 ns, which the derivation
       took as about 5 ns and no check measured. The recovery check of the
       acknowledgement's reset is timed from the synchronizer's clock edge
       and passes at about 7 ns.
     - moderate
     - ``make reset-ack`` measures the delay on the final layout at the
       slow corner with OCV and fails at the derivation's allowance at
       each grade. The derivation gives the measured figure.
     - ``make reset-ack`` and its fault case in ``make signoff`` (run r35:
       3.43 ns, 2.57 ns under the allowance at 133 MHz)
