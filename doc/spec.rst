Bungay-ED specification
=======================

Bungay-ED is the four-lane user-pattern error detector of a bit error ratio
tester, built in IHP SG13G2 for a core clock of 120 MHz, or 133 MHz in its
faster speed grade. Each lane takes one 64-bit word a cycle from the chip's
SiGe front end (7.68 or 8.53 Gb/s a lane), finds the received stream's
position in a user pattern of 512 to 65,536 bits, and then compares every
received bit against the pattern without gaps, counting bits, bit errors and
errored words exactly in 48 bits. A host reaches the
setup, the patterns, the counters and a double-buffered error-event log
through a register port on its own 50 MHz clock.

This specification describes release 3.0, which has the function of release
2.1 on a new layout with less idle power (see Release 3.0: idle-power
recovery), and the long-pattern configuration of release 4.0, which is being
built (see Release 4.0: the long-pattern configuration). The ports, registers
and protocols are specified in the Bungay-ED interface document, and this specification does not repeat them. The
findings of the design review and the rules that answer them are listed in
the design review document.

Design
------

The block has two hardened levels, whose names do not change.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 16 32

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - partition
     - ``ed_lane``
     - ``u_lane0`` to ``u_lane3``
     - 14,000 each
     - two 512x64 pattern banks, ``u_bank_even`` and ``u_bank_odd``
   * - top
     - ``bungay_ed``
     - the block
     - 11,000 own
     - two 512x64 log banks, ``u_log_bank0`` and ``u_log_bank1``

That is about 67,000 cells placed, 25,000 of them unique, and ten SRAMs. The
SRAM is the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um,
every signal pin on Metal2 along one long edge, Metal1 to Metal4 blocked, one
cycle access, 6.42 to 6.73 ns clock to output at the slow corner). It is used
only inside the wrapper ``ed_sram_512x64`` with ``A_DLY`` tied high. Clock
gates (``sg13g2_slgcp_1``) are used only inside ``ed_clock_gate`` and two-flop
synchronizers only inside ``ed_sync``.

Data flow
~~~~~~~~~

A lane registers the front end's word at its south pins. In compare, a bit
pointer p runs 64 bits a valid cycle ahead through the pattern, modulo its
length L, and addresses the pair of pattern words that holds the 64 bits from
p. The even and odd banks give both words of the pair in one cycle. Their
outputs are captured at the bank pins and rotated by p mod 128 into the
expected word, which meets the received word, delayed to match. The XOR of the
two is counted by a population count and added to the bit, error and
errored-word counters. Errored words, lock, loss of lock and slips leave the
lane as events on a narrow north port.

In search the same read path feeds N match units (``MATCH_UNITS``, 16 as
planned) with a window of 63+N pattern bits, and they compare one held
received word against N successive offsets each cycle. The first hit is
verified over a set number of words before the lane locks.

The top holds the register port and its crossing into ``clk_core``, a
register file, one lane register bus master per lane, the counter snapshot
bank, the pattern loader, the error-event log, the lane clock gates, the
coarse clock gates that stop idle units, the memory BIST controller, trigger
retiming and the reset synchronizers.

Normal operation
~~~~~~~~~~~~~~~~

After reset every lane is disabled with its clock stopped. The host enables
the lanes it needs, loads a pattern into them through the loader and sets
their run bits. Each lane then hunts for the stream's offset, verifies the
first hit and locks, and from then on compares every valid word. The host
takes snapshots of all lanes' counters at one instant, reads the log bank by
bank, and disables lanes it no longer needs, which stops their clocks and
their SRAMs.

Lane
----

The lane's units are given in data-flow order.

Front-end port registers
~~~~~~~~~~~~~~~~~~~~~~~~

``rx_data`` and ``rx_valid`` are registered in a port band beside the south
pins, and ``sync`` and ``slip`` are driven from registers there. The
front-end paths leave 2.68 ns at 120 MHz and 1.875 ns at 133 MHz (see Timing
budgets), which allows only a pin buffer and a short wire.

Pattern banks, head and wrap registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank E holds the even pattern words and bank O the odd ones, so that any two
consecutive words are read in one cycle. With W = ceil(L/64), words 0 to W-1
are stored, 1,024 words at most. The unused top bits of word W-1 hold the
pattern's first bits, a 64-bit wrap register holds the 64 bits that follow
word W-1 in the repeated pattern, and a 64-bit head register holds a copy of
word 0. Every 64-bit window from a position p < L therefore lies in the pair
(w, w+1), w = floor(p/64), with word W taken from the wrap register. Pattern
writes arrive over the lane register bus as 32-bit halves and are written
with the bank's bit mask.

Bit pointer
~~~~~~~~~~~

p advances by 64 each valid compare cycle, modulo L. Both p + 64 and
p + 64 - L are computed in parallel and the non-negative one is taken, so the
pointer updates in one cycle. It addresses bank E at floor((w+1)/2) and bank O
at floor(w/2). In compare, consecutive pairs share a word, so only the new
word is read and the other bank's captured word is kept. After the wrap the
pair (0, 1) takes word 0 from the head register, so a pass over the pattern
reads words 1 to W-1 in L/64 cycles. That is at most one read a cycle for
every length. At L = 513 a pass reads 8 words in 513/64 = 8.02 cycles, 0.998
reads a cycle, where reading word 0 from the bank would give 64W/L = 1.12.
L_READS counts the reads so that the testbench can measure this.

Read capture
~~~~~~~~~~~~

Each bank's 64 outputs go straight into a capture register placed at its pins
and enabled only in the cycle after a read. The clock to output of 6.42 to
6.73 ns leaves 8.08 - 6.73 = 1.35 ns at 120 MHz, and 7.275 - 6.73 = 0.545 ns
at 133 MHz, for the wire and the setup time, so nothing else sits in that
cycle.

Rotator
~~~~~~~

The 128-bit pair {O, E}, after the head and wrap substitutions, is rotated by
p mod 128 in seven 2:1 mux stages and registered. The rotation is by p mod 128
rather than p mod 64 because for odd w the lower word of the pair sits in
bank O. The first 64 of its 63+N output bits are the expected word. All 63+N
bits feed the match units through a register that is clock-gated off outside
hunt, so the match units are still while the lane compares. The widest stage
drives about 390 um, and the seven levels take about 4 ns of the 8.08 ns left
after uncertainty at 120 MHz (7.275 ns at 133 MHz).

Compare and population count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The received word, delayed to meet its expected word, is XORed with it. A
population count in two pipeline stages gives the word's bit errors, 0 to 64.

Counters and snapshot capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 48-bit bit, error and errored-word counters add 64, the word's bit errors,
and one when that is not zero, for every valid word compared in lock. At
full rate the bit counter wraps after 2\ :sup:`48` / (64 x 1.2 x
10\ :sup:`8`) = 3.7 x 10\ :sup:`4` s at 120 MHz and 2\ :sup:`48` / (64 x
1.333 x 10\ :sup:`8`) = 3.3 x 10\ :sup:`4` s at 133 MHz. On ``snapshot`` they
are copied into capture registers in the same cycle. The counters and the
capture registers sit in the datapath band and are clock-gated.

L_LOSSES, added in release 1.1, counts the lane's losses of lock in 16 bits.
It lies in the register block and counts the loss-of-lock events that the
lane presents (``event_valid`` with code 2), taken from the event registers
of the lane control. A loss therefore counts whether or not the top's event
queue has room for it, and run falling or a disable, which leave lock
without an event, do not count. The event comes one edge after the lane
leaves lock, so the counters' clear (reset, L_CONTROL[2], run rising) acts
on L_LOSSES at its own edge and, through a flip-flop that delays it, at the
next one. A loss that leaves lock at the edge of a clear is then not
counted, which is the other counters' rule for a word counted at that edge.
The count holds at 65,535 and is not part of a snapshot. Like the other
counters it is clocked through its own clock gate, opened by a counted
event, a clear, the delayed clear or reset. The read multiplexer returns it
at 0x060 with bits 31:16 at 0. The count and the delayed clear take 17
flip-flops. L_LOSSES is read over the lane register bus and has no port of
its own.

The history flags L_STATUS[9] (error) and [10] (loss of lock) are two
flip-flops of the register block on the lane's clock, set from the same event
registers as L_LOSSES: bit 9 by an event of code 0 or 2, bit 10 by an event
of code 2.
A write of 1 clears a flag, and a set in the same cycle wins. A read of
L_STATUS loads bits 9 and 10 of the read-data register with the flags' next
state rather than their present one, so a read in the cycle of a set sees
it, as the interface document's section History flags requires.

Sync search
~~~~~~~~~~~

In hunt one valid received word R is held. Each cycle the N match units
compare it with the pattern windows at offsets g to g+N-1 (XOR, population
count, at most the search tolerance), the lowest hit wins, and the sweep moves
on to g+N. Offsets at or above L in the last group are masked. The windows of
a group fit in the pair (w, w+1) only if g mod 64 is at most 65-N, which holds
at every step only when N divides 64. With N = 16 a full sweep of 65,536
offsets therefore takes 65,536/16 = 4,096 cycles. For the accepted range of 8
to 24 match units only 8 and 16 divide 64, so ``MATCH_UNITS`` is 8 or 16, set
by its default in ``ed_lane`` to whichever of the two brings the lane nearer
14,000 cells. The first synthesis (run r01) gave 13,991 cells at 16 and 10,343
at 8, about 470 cells a match unit, so N is 16.

Candidate tracker
~~~~~~~~~~~~~~~~~

A tracker holds 64 times the valid words received since R, modulo L. The
candidate offset for any later word is the hit offset plus the tracker, modulo
L, so gaps in ``rx_valid`` never misalign it.

Verify
~~~~~~

The first hit is loaded into the bit pointer as the candidate for a word that
is a fixed count of cycles after the hit, and that word is the first verify
word. The hit must therefore reach its first verify compare within 7 cycles.
Verify compares ``verify words`` valid words against the pattern at the
candidate, and the lane locks when their bit errors total at most ``verify
errors allowed``. Each word's errors are taken from what is left of the
allowance, so verify fails at the first word that exceeds it, and the words
behind it are discarded. The words already in the pipeline behind the last
verify word become lock words, so no word is lost between verify and lock.

A failed verify does not move the sweep on. The lane resumes the same held
word R in the same group at the failed offset plus one, with the lower offsets
of that group masked, and moves on by N only when the group has no untried
hit. Without this rule a false hit can hide the true offset for ever. With
N = 16, L = 512, a pattern of 256 ones then 256 zeros, tolerance 2 and verify
errors 0, a held word at true offset 197 also matches offset 195 within 2
errors. 195 wins its group, fails verify, and a sweep that moved on by N would
never try 197.

Lock and loss of lock
~~~~~~~~~~~~~~~~~~~~~

In lock, ``sync`` is high and every valid word is compared and counted from
the valid word after the last verify word. Bit errors are summed over
consecutive windows of ``loss window`` valid words. The word that takes a
window's sum above the ``loss threshold`` loses lock. It is counted, its event
carries code 2 instead of 0, so one event reports both, and the lane returns
to hunt.

After a sweep with no lock and with slip enabled, the lane issues a one-cycle
``slip`` with a slip event, discards the received words of the next ``slip
wait`` cycles (32 after reset), and only then holds a new R. The front end
must apply a slip within that time, so the next search word is always taken
after the slip has taken effect. Without this wait a slip that took effect
after R was held would make every later verify fail.

Lane control, trigger and event port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane control has the states disabled, idle, hunt, verify and lock. Disabling
is a handshake. When ``enable`` falls, the lane drops the banks' enables,
``sync``, ``slip``, ``trigger`` and ``event_valid`` at the next edge, goes to
disabled and raises ``disabled``, and only then does the top stop its clock.
Enabling restarts the lane from idle, and a rise of run starts a new hunt. The
event port carries at most one event a cycle, and ``trigger`` pulses with an
event whose code is enabled in the trigger mask. A combinational assertion in
the lane checks that no bank is enabled while the lane is disabled, which also
holds with the clock stopped, and another checks that no more than one event
is issued a cycle.

BIST collars
~~~~~~~~~~~~

Each bank has a collar that drives its ``A_BIST_*`` pins from the lane's BIST
port, expands ``mbist_data`` into a solid 64-bit background, compares each
read's data with the background of that read and sets a sticky fail bit.
``A_BIST_EN`` changes only with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle
before and after, as the SRAM requires, and the wrapper asserts this. When
``mbist_enable`` rises the lane clears its pattern valid.

Lane pipeline
~~~~~~~~~~~~~

Edge E0 is the edge that takes a word into the port register, at the end of
the cycle in which it is on ``rx_data``. The port register takes a word only
in hunt, verify and lock. Every lane output is a register output and changes
right after the edge named.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Compare path (verify and lock)
     - Received word
   * - E0
     - port register
     - word and valid
   * - E1
     - bank inputs from the pointer of cycle E0 (pair, addresses, which
       slots need a new word, offset tag). The pointer steps to p + 64 or
       p + 64 - L at the same edge.
     - delay 1
   * - E2
     - SRAM read, the banks sample their inputs
     - delay 2
   * - E3
     - capture registers of the banks that were read, slot source flags
     - delay 3
   * - E4
     - expected word, rotated by p mod 128 in cycle E3
     - delay 4, meets the expected word
   * - E5
     - XOR and four 16-bit slice counts
     -
   * - E6
     - the word's bit errors, 0 to 64
     -
   * - E7
     - counters, L_CYCLES, event port and ``trigger``, state, ``sync``
     -

L_LOSSES takes a loss at E8, the edge that ends the cycle in which its code 2
event is presented.

In the search, group k of a sweep (offsets kN to kN+N-1) is issued in the
k-th cycle after the held word R is taken at edge X, one group a cycle with
no gaps, whether or not words are valid.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Search path for group k
   * - X+k
     - bank inputs (a read only when the group enters a new 64-bit word, one
       read every 64/N groups), group tags with the first and last unmasked
       unit
   * - X+k+1
     - SRAM read
   * - X+k+2
     - capture
   * - X+k+3
     - search window, bits 0 to 62+N of the rotation, in a register gated off
       outside hunt
   * - X+k+4
     - each match unit's four slice counts of its window XOR R
   * - X+k+5
     - hit flag and index of the lowest unmasked unit within the tolerance
   * - X+k+6
     - on a hit, the pointer takes the candidate and the lane enters verify,
       and later groups in flight are discarded. On the last group without a
       hit, the sweep ends.

The hit registered at edge H = X+k+5 gives the candidate, which the pointer
takes at H+1. The first verify word is the first valid word taken into the
port register at H+1 or later, and its XOR and first count stage is
registered at H+6 when that word is valid. A hit therefore reaches its first
verify compare in 6 cycles, within the 7 allowed. A sweep of G = ceil(L/N)
groups ends at edge X+G+4, and the slip pulse follows at X+G+5. A failed
verify reissues the hit's group at the edge after the failing word's E7, with
units up to the failed one masked.

These stages give the latencies of the interface document, section Lane
operation: a word's event and trigger eight cycles after it is on the pins,
the top's trigger one cycle later, and a snapshot that holds the words on the
pins up to eight cycles before its own cycle.

Top
---

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_reg`` side holds each request, copies address, data and direction
into holding registers without reset, and carries it into ``clk_core`` by a
request and acknowledge level pair, each through ``ed_sync``. The core
performs the access, holds the read data in a register without reset and
acknowledges. The holding registers are stable whenever the synchronized
level qualifies them, and every path between the domains is bounded by
``set_max_delay`` to less than one ``clk_core`` period: 8 ns at 120 MHz
(period 8.333 ns) and 7 ns at 133 MHz (period 7.5 ns).

The holding registers have no reset so that ``rst_reg_n`` cannot change the
address or data of an access that the core is still performing. The core also
reports a busy flag through a synchronizer that resets to busy, and after
``rst_reg_n`` the ``clk_reg`` side accepts no request until that flag reads
idle. Without this rule a register-port reset during a transfer lets the next
request's address reach the core while it is still writing, so the write goes
to the wrong register. Only REG_STATUS is answered while the core is in reset.

A transfer passes four synchronizers, two into each domain, and the next one
starts only when the core is idle again. With two or three cycles for each
synchronizer, two ``clk_reg`` cycles to take the request and one or two
``clk_core`` cycles for a plain access, a transfer takes about 0.2 to 0.25 us
in either speed grade, since the ``clk_reg`` cycles dominate, so the port
carries about 4 million transfers a second.

Register file and lane bus masters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds the global control and status and the lane enables,
and decodes the address. Each lane has its own register bus master, clocked
through a coarse gate of its own. A master completes a transfer to a
disabled lane itself, with a read of 0, a dropped write and a sticky status
bit, so that the register port never waits on a stopped clock and a disabled
lane's SRAMs stay off. The host's window, the snapshot unit and the loader
never start a lane transfer in the same cycle, so one choice of direction,
address and write data in the top serves all four masters. The lane register
bus runs beside bank O in the side gaps (see Floorplan).

Counter snapshots
~~~~~~~~~~~~~~~~~

A snapshot command raises ``snapshot`` to every enabled lane in the same
cycle and captures the 48-bit timestamp. The unit then reads each lane's six
captured words over its lane register bus into the snapshot bank, all lanes
in parallel in 6 x 3 = 18 cycles, and acknowledges the command only when
every enabled lane's counters are in the bank. A BIST start waits for the
copy as well. Without this a lane disabled just after the command would have
its final counts replaced by zeros. The capture registers keep the snapshot
exact, and the narrow transfer keeps 144 counter bits a lane off the north
pins.

Pattern loader
~~~~~~~~~~~~~~

The host writes the length and then the pattern's 32-bit words in order to
an auto-incrementing data register, for one or several enabled, idle lanes.
The loader writes each word to every target lane in parallel and keeps the
first 128 bits. After the last word it writes the padded word W-1, the wrap
word (pattern bits 64W - L to 64W - L + 63, which lie within the first 128
bits because L is at least 512) and the head word, and commits. A 65,536-bit
load takes 2,048 register transfers, about 0.5 ms.

Double-buffered error-event log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane events pass through a four-entry queue per lane and a round-robin
arbiter into the active log bank, one 64-bit entry a cycle. The host reads the
other bank. The banks swap when the active one is full or on request, and
only when the host has released the other one. Events that find no room are
counted exactly per lane.

An event entry has room for only 36 timestamp bits, which wrap every
2\ :sup:`36` / 1.2 x 10\ :sup:`8` = 573 s at 120 MHz and every
2\ :sup:`36` / 1.333 x 10\ :sup:`8` = 515 s at 133 MHz. Before any event
whose timestamp bits 47:36 differ from those last logged in that bank, the
writer therefore writes a time entry with the full 48-bit timestamp, and each
bank starts with one.

A full bank holds 512 entries and is read in 1,024 transfers, about 0.25 ms,
so the host can take about 2 million entries a second. A lane in lock can
issue one event a cycle, 120 or 133 million a second, so at high error ratios
the log is a sample of the events and LOG_LOST counts the rest exactly. The
queues absorb a burst of four events a lane while the writer serves the
other lanes.

On BIST entry the host's log reads are finished and then held, both banks'
fill counts and ownership return to their state after reset, and the
discarded event entries are added to the lost-event counts of their lanes.
The march overwrites both banks, so without this the host would go on reading
BIST data as valid entries.

Lane clock-gate control
~~~~~~~~~~~~~~~~~~~~~~~

One ``ed_clock_gate`` per lane (``u_lane_gate0`` to ``u_lane_gate3``), placed
beside the lane's ``clk`` pin, drives that lane's clock. It is open while the
lane is enabled or has not yet raised ``disabled``, during BIST, and in test
mode. Events and triggers from a lane whose gate is closed are masked.

Coarse clock gates
~~~~~~~~~~~~~~~~~~

Eight more gates stop whole units of the top while they are idle: the
event log with its queues, the snapshot unit, the loader, the memory BIST
controller and each of the four bus masters. Their enables and the tree
that feeds them are given in section Release 3.0: idle-power recovery.

Memory BIST controller
~~~~~~~~~~~~~~~~~~~~~~

One controller runs March C- on all ten SRAMs in parallel through their BIST
ports, using the lane collars for the eight pattern banks and its own collars
for the two log banks. The march makes 10 operations an address, 5,120 in
all, about 43 us at 120 MHz and 38 us at 133 MHz. ``mbist_en`` is
synchronized into ``clk_core`` on the ungated clock, outside the
controller's coarse gate. On its rise the controller waits for the
register transfer in flight and any snapshot copy, holds the loader, the log
writer and the host's log reads, clears the log as above, takes every lane
through the disable handshake with its clock kept running for the collar,
and then sets ``A_BIST_EN`` with idle cycles around it. Every lane's pattern
is invalid afterwards and must be loaded again. Results are per-SRAM fail
bits in MBIST_STATUS and the pins ``mbist_done`` and ``mbist_fail``.

Trigger retiming and reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's trigger is masked by its gate state and registered beside the
north pins, so that ``trigger[3:0]`` leaves from a register within reach of
its 3.3 ns budget. ``rst_core_n`` and ``rst_reg_n`` each have an ``ed_sync``
in their own domain. The synchronized core reset is distributed to the top's
``clk_core`` logic and to each lane's ``rst_n``.

Speed grades
------------

From release 2.0 the same layout is sold in two speed grades: the 120 MHz
part of the requirements, with ``clk_core`` at 8.333 ns (7.68 Gb/s a lane),
and a 133 MHz part, with ``clk_core`` at 7.5 ns (8.53 Gb/s a lane). Function,
ports, pins, outline and SRAMs are the same in both. The layout is closed at
7.5 ns, and each level's one final layout is signed off in both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz part
     - 133 MHz part
   * - ``clk_core`` period
     - 8.333 ns
     - 7.5 ns
   * - rate a lane
     - 7.68 Gb/s
     - 8.53 Gb/s
   * - ``clk_core`` setup uncertainty
     - 0.25 ns
     - 0.225 ns
   * - crossings and asynchronous inputs (``set_max_delay``)
     - 8.0 ns
     - 7.0 ns
   * - sign-off configurations
     - ``ed_lane``, ``bungay_ed``
     - ``ed_lane_133``, ``bungay_ed_133``
   * - limits
     - the requirements'
     - the 133 MHz grade's

``clk_reg`` (20 ns), scan shift (40 ns), hold uncertainty (50 ps), the
corners, OCV, the port budgets outside the block (front end 5.4 ns,
triggers 3.3 ns, register port 9 ns), the drop limits and the die areas are
the same in both grades. Each grade's full-load power, the two power ratios
and the static drop at 1.25 times full load are taken at that grade's clock
and held to the same limits.

The constraints of each level take the grade, 120 or 133, from the sign-off
configuration's mode variable ``grade``, else from the environment variable
``SDC_GRADE``, else 120. The grade sets the ``clk_core`` period, its setup
uncertainty and the crossing bound, and every budget that is a share of the
period follows. The layout flow runs the constraints at grade 133. With
``GRADE=133``, ``make flat-timing``, ``make power`` and ``make sim-checks``
run the project's own checks for the 133 MHz grade into folders of their
own.

Release 3.0: idle-power recovery
--------------------------------

Release 3.0 is a new base layout of both levels with the function of release
2.1. Every cycle seen at the ports, in a register or in the log is that of
release 2.1, and so are the reference model and the testbench. The release
takes the history flags into the RTL, stops the top's idle units with coarse
clock gates, and recovers the area that the gates need. Both levels are laid
out afresh at 7.5 ns, and one layout of each is signed off in both grades.
The ports, the pin places and layers, the outline (3,600.96 x 1,440.18 um),
the lane outline, the places of the ten SRAMs, the TopMetal2 taps and the 20
scan ports are those of release 2.1, so the chip takes the new base layers
and views without any other change.

The history flags are ordinary registers of the lane (see Counters and
snapshot capture), and every lane output leaves a register again.

Coarse clock gates
~~~~~~~~~~~~~~~~~~

With every lane disabled, most of the power that remains is the top's: its
clock tree, its leaf clock gates, which are clocked every cycle whether or not
they are enabled, and its ungated registers. Release 3.0 therefore places a
coarse gate ahead of each unit that can be idle for many cycles. Each is an
``ed_clock_gate``, forced open by ``test_mode`` and held open while the core
reset is asserted, as the leaf gates are. Its enable is the unit's busy output
or any input that can move one of the unit's registers, counting the ends and
tails of the unit's work as well as its starts. The inputs enter the enable
directly, not through a register, so a unit is clocked at the edge that takes
its start and no cycle changes at the ports.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Gate
     - Unit
     - Open while
   * - ``u_log_gate``
     - event log with its four queues
     - any lane's mask is high, a log register is accessed, the BIST clears
       the log (``bist_entry``) or reads its banks, or the log is busy: a
       queue holds an event, a drop is being counted, an entry is being
       written, a swap is pending or the active bank is full while the host
       owns no bank, a host read or its answer is in progress, or the BIST
       clear or capture is in progress
   * - ``u_snapshot_gate``
     - snapshot unit and bank
     - a snapshot is commanded, the bank is read, or the unit is copying or
       answering
   * - ``u_loader_gate``
     - pattern loader
     - a LOAD register is accessed, ``bist_entry`` is high, or the loader is
       not idle or is answering
   * - ``u_mbist_gate``
     - memory BIST controller
     - the synchronized ``mbist_en`` is high, the controller is not idle
       (DONE counts as busy), or its wait counter runs
   * - ``gen_master[n].u_master_gate``
     - bus master of lane n
     - the host's window, the snapshot unit or the loader starts a transfer
       to lane n, a request to the lane is outstanding, the master answers a
       transfer to a disabled lane itself, or its answer pulse is high

Three enables cover a tail that the unit's starts alone would miss (design
review, finding R26).

* A lane presents its last event in the cycle after its enable falls. A
  lane's mask is its gate enable one cycle late, so the mask still holds the
  log's gate open in that cycle, and the log writes that event or counts it
  in LOG_LOST.
* The controller waits in DONE for the synchronized ``mbist_en`` to fall.
  DONE counts as busy, and the synchronizer of ``mbist_en``
  (``u_mbist_en_sync``) runs on the ungated clock, so ``mbist_done`` and
  ``mbist_fail`` fall within four cycles of ``mbist_en`` as before.
* ``bist_entry`` ends a load that waits between two LOAD_DATA writes, so it
  opens the loader's gate.

The timestamp, the core side of the register bridge, the register file, the
lane gate control with the trigger retiming, and the synchronizers keep the
ungated clock. SNAP_TIME and each event's timestamp therefore count every
``clk_core`` cycle, as in release 2.1.

For each coarse gate, ``make gate-proof`` proves with every input of the unit
free that no register of the unit would change in a cycle in which the
gate's enable is low. ``make gate-proof-fault`` removes each listed term of
an enable in turn, and the proof must then fail.

Clock tree and layout
~~~~~~~~~~~~~~~~~~~~~

The eight coarse gates hang on a root buffer of their own (``sg13g2_buf_8``),
placed beside the ``clk_core`` pin, so the tree reaches them early. The
registers behind them are then clocked with the rest of the top's registers,
and the ungated branches need no delay chains to match the longer path through
a gate. A coarse gate sees the clock earlier than the registers that drive its
enable, so the enable has the period less that lead. The tree builder is given
inverters as well as buffers. With buffers alone it built a deeper tree for
the gated top, with delay chains on the ungated branches.

The lanes' clocks are balanced to the top's registers as Clocks, modes and
resets describes, and the routed repair may put up to six buffers ahead of
the clock of a log bank's capture registers where the bank's read into them
lacks setup slack. The top's hold repair delays the lanes' ``sync`` and
``slip`` on their way to the top's pins, so the lane's output budget for
them is 5.7 ns rather than 5.5 ns (see Timing budgets).

``make pin-views-check`` compares the lane's LEF, both levels' final DEFs and
the power sources of the top's sign-off configuration with a table written
from release 2.1's views by its own generator, item by item: both outlines,
every pin's layer and shape, the places of the lanes and the ten SRAMs, and
the TopMetal2 taps. It fails on any difference. ``make pin-views-fault``
shows that it fails on one pin moved by a track, a pin left out or given
twice, a bank moved, a power source moved and an input that cannot be read.

Area
~~~~

Release 2.1's top used 54.7% of its core against its band's limit of 55%
(run r28), which left less area than the gates with their enable logic and
trees need. Two changes of the top recover it.

* One choice of direction, address and write data serves all four bus
  masters (see Register file and lane bus masters), in place of one in each
  master.
* The register file takes the read data of the snapshot, loader and log
  units as an OR, since each of them is 0 outside its own answer, in place
  of a masked choice. A bus master holds its last read data, so its read
  data is still masked by its answer.

The top synthesizes to 227,261 um\ :sup:`2` of standard cells with 97 clock
gates, 1.43% less than release 2.1's 230,550 um\ :sup:`2` (synthesis of
commit d175fa8).

Release 2.1
~~~~~~~~~~~

Release 2.1 added the history flags to release 2.0 in metal alone. Every
cell of both levels, fill included, stayed where release 2.0 put it, the top
kept release 2.0's layout, and each lane's flags were built from 22 of its
spare cells, with the flags' read captured beside the read-data register and
ORed after it. Release 2.1 is rebuilt from its release commit (see the
integration notes, section Earlier releases).

Release 3.1
~~~~~~~~~~~

Release 3.1 is release 3.0 with two faults of the top's register port
mended and the top laid out again by the same scripts. BIST entry waits
while the crossing's core side takes a request, so no lane window access
starts in the first cycle of BIST mode, and REG_STATUS is answered only
once the core-ready synchronizer has sampled twice since the ``clk_reg``
side's reset. The top's ports, pins, outline, SRAM places and supply taps
are release 3.0's, and the lane is release 3.0's layout. The current
sources build release 3.1, and release 3.0 is rebuilt from its release
commit (see the integration notes, section Earlier releases).

Release 4.0: the long-pattern configuration
-------------------------------------------

Release 4.0 adds a second memory configuration of release 3.0's design for a
tester that needs longer user patterns. Each lane's two pattern banks are
the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um, the
512x64's width and pin edge), so a lane holds patterns of 512 to 131,072
bits. Release 3.1, with release 3.0's 512-word banks, stays the released
configuration at 120 and 133 MHz, and both are built from one RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 3.0
     - Long-pattern configuration
   * - partition, top
     - ``ed_lane``, ``bungay_ed``
     - ``ed_lane_128k``, ``bungay_ed_128k``
   * - pattern banks, a lane
     - two 512x64 in ``ed_sram_512x64``
     - two 1024x64 in ``ed_sram_1024x64``
   * - log banks
     - two 512x64
     - two 512x64
   * - pattern lengths
     - 512 to 65,536 bits
     - 512 to 131,072 bits
   * - full sweep of the longest pattern
     - 4,096 cycles
     - 8,192 cycles
   * - memory BIST
     - 5,152 cycles
     - 10,272 cycles
   * - speed grades
     - 120 and 133 MHz
     - 120 MHz
   * - sign-off configurations
     - ``ed_lane``, ``bungay_ed``, ``ed_lane_133``, ``bungay_ed_133``
     - ``ed_lane_128k``, ``bungay_ed_128k``
   * - planned cells, lane and top
     - 14,000 and 11,000 (13,921 and 9,703 synthesized)
     - about 14,100 and 9,800

The interface document gives the configuration's fields, its event entry, its
memory BIST and the register CONFIG by which software tells the two apart.
Every clock, mode, port name and budget is release 3.0's at 120 MHz, and so
are the coarse gates, the idle-power measures, the snapshot, the loader,
reset and ``test_mode``.

RTL
~~~

The bank depth is the parameter ``BANK_WORDS`` of the lane and the top, 512
by default. The widths of lengths, word addresses and positions follow from
it. The lane's and the top's bodies are shared by both configurations, and
thin modules of their own names set the depth, so the two lane macros never
meet in one netlist and every instance path is the same in both. With the
default depth the RTL synthesizes to release 3.0's netlists.

The bit pointer advances 64 bits a valid cycle modulo L over 17 bits in one
cycle. The match units stay at 16, and a hit reaches its first verify compare
within 7 cycles as in release 3.0. The log writer takes the entry of the
long-pattern configuration, with the 17-bit position at [58:42], and writes a
time entry before every event whose timestamp bits 47:35 differ from the
bank's last time entry. The BIST controller runs March C- over 1,024
addresses and masks the log banks' operations at addresses 512 and above.

Read timing
~~~~~~~~~~~

The 1024x64's read from clock to ``A_DOUT`` is 7.27 to 7.44 ns at the slow
corner, against 6.42 to 6.59 ns for the 512x64. At 8.333 ns less 0.25 ns of
setup uncertainty, and with 5% OCV on the read (about 7.80 ns), about 0.28 ns
is left, less than the capture flop's own setup of about 0.32 ns. Three
measures close the read.

* The capture registers sit at the bank's pins, as in release 3.0.
* The read data goes nowhere else in that cycle. The BIST compares from the
  same capture registers.
* The banks' clock pins are given a designed early arrival against their
  capture registers, a named skew in the clock tree script. This also eases
  hold at the bank's inputs. The bank inputs' setup (address, enables and
  data from registers beside the bank) and hold are timed at both corners.

After the tree, buffers go ahead of each bank's capture gate, which clocks
the bank's 64 capture registers alone, until every capture register is
clocked at least ``bank_clock_lead`` (0.6 ns, a setting of the lane's flow)
after its bank. ``make bank-timing`` reports each bank's read with both
clocks and the setup and hold of its address, enables and data at both
corners, and fails on a negative slack or a group left untimed. On the
placed trial the reads met with +0.50 and +0.54 ns, and missed by 0.049 and
0.010 ns with the skew buffers taken out (run r32).

At 7.5 ns the read alone exceeds the period less its uncertainty, so the
configuration has no 133 MHz grade.

Outline
~~~~~~~

The taller banks leave gaps of about 100 um beside them in a lane of release
3.0's shape. Without rows there the lane comes out so wide that the top's
strip is set by the log banks' height (243 um with halo and rows) and not by
its cells, and the top falls to about 50.8%. The lane therefore has rows
beside its banks, behind a side halo of 7.56 um, for logic that is not on the
banks' read path. The outline solver steps the lane's width on the site grid,
sizes the lane at 50%, sizes the top's strip for the log bank's own size at
54%, and takes, within 2.4:1 to 2.6:1, the width that brings the top nearest
54%. Release 3.0's fixed outline applies to release 3.0's configurations
only. The die-area goals are 1,210,000 um\ :sup:`2` for the lane and
6,460,000 um\ :sup:`2` for the top. On the placed trial (run r32) the
solver took a lane of 929.76 x 1,234.80 um and a top of 3,881.28 x
1,583.82 um (2.451:1), which placed at 50.0% and 54.1%.

Verification
~~~~~~~~~~~~

Release 3.0's reference model and testbench stay locked. The interface
document's section on the long-pattern configuration was written before its
RTL, and the model and testbench take the bank depth from it as a parameter,
with release 3.0's depth as the default and one harness for both
configurations. That change is kept as a patch against the locked files
until the lock takes it, and a project check applies it on a copy. On
release 3.0's RTL it must pass every locked test at both grades with the same
checks, and on the long-pattern RTL every test in both simulators.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 40

   * - Name
     - Where
     - Period
     - Use
   * - ``clk_core``
     - top port
     - 8.333 ns (120 MHz) or 7.5 ns (133 MHz)
     - front end, lanes, log, loader, BIST
   * - ``clk_reg``
     - top port
     - 20 ns (50 MHz)
     - register port, asynchronous to ``clk_core``
   * - ``clk``
     - ``ed_lane`` port
     - as ``clk_core``
     - ``clk_core`` after the lane's clock gate
   * - mode ``func``
     - both levels
     - as above
     - ``test_mode``, ``scan_en``, ``mbist_en`` held 0
   * - mode ``mbist``
     - both levels
     - as above
     - ``mbist_en`` held 1, ``test_mode`` and ``scan_en`` 0
   * - mode ``shift``
     - both levels
     - 40 ns (25 MHz) on every clock
     - ``test_mode`` and ``scan_en`` held 1, resets inactive

Setup uncertainty is 3% of each period: 0.25 ns for ``clk_core`` at 120 MHz
and 0.225 ns at 133 MHz, 0.6 ns for ``clk_reg`` and 1.2 ns in shift. Hold
uncertainty is 50 ps. Timing is signed off at slow_1p08V_125C with 5% OCV, and
hold also at fast_1p32V_m40C.

``clk_core`` enters on the north edge. The top's tree drives its own
registers, the two log banks and the four lane clock gates, and through a root
buffer of its own the eight coarse gates (see Release 3.0: idle-power
recovery). Each lane builds its own tree from ``clk`` to its registers and
both banks, with the banks' clock pins balanced against their capture
registers. The top's tree builder balances the lanes' registers against the
top's own with each lane's insertion delay from its timing view, but on
placement estimates, which miss the detours of the routed trunks and
sign-off's cut resistance and capacitance scale. The tree stage therefore
reads the arrivals on a global route with sign-off's extraction values and
adds buffers ahead of each lane clock gate until the lane's registers (the
arrival at its ``clk`` pin plus the mean of its slow view's clock tree paths)
lead the mean of the top's own registers by 0.1 ns, within 0.05 ns. Once
repair has run and the cells are legal, the stage routes the whole top
globally again, reads the arrivals afresh and mends each lane outside that
window by one buffer more or less, or its last buffer in another size, in up
to 12 rounds; that last reading is the stage's estimate. The top's trunks (the
clock nets that reach no register or macro) are routed on Metal4 and above,
and the tree has a cell at least every 400 um, so that the global routes of
one round and the next agree and no lane clock gate hangs on a long wire whose
estimate and extraction differ. The estimates then come within 0.04 ns of the
routed arrivals (run r21). The repair on the routed database trims what is
left to the same target, with the buffer size that comes nearest it. Lane
registers on port paths then clock well within the 0.5 ns of the mean arrival
that the port budgets count from, both the top's own and the flat one. Without
a balance they came 0.61 ns early in run r12. ``clk_reg`` has a small tree of
its own near the register port pins.

Both resets are active low, asserted asynchronously and released through
``ed_sync`` in their own domain. Their behaviour alone, their minimum lengths
(6 ``clk_core`` cycles for ``rst_core_n`` in both grades, 50 ns at 120 MHz
and 45 ns at 133 MHz, 4 ``clk_reg`` cycles for ``rst_reg_n``, 1 cycle for the
lane's ``rst_n``) and their derivation for each grade are in the interface
document, section Clocks and resets.

Floorplan
---------

The outline follows the data flow. The four lanes stand in a row along the
south edge, each above its own front-end pins, and the top's logic and the two
log banks fill a strip along the north edge. The outline must be about 2.5:1
at 50% utilization in the lanes and 54% in the top. The SRAM sets the lane's
least width, not its width, so the lane's width is solved for the outline.

Utilization is the level's standard-cell area, fill left out, over the core
less macros, their halos and every placement blockage. The channels and the
port band under the lanes carry soft blockages (buffers only) and are not
counted in the area, though their buffers are counted in the cells (about
3,200 um\ :sup:`2` in the top of run r12, half a point). The flow's reports
and the floorplan check use this one definition.

The planned cell area of each level is its scan netlist's area times the
growth measured from that netlist to the routed layout: 1.085 in the lane
(255,769 to 277,612 um\ :sup:`2` in run r11) and 1.18 in the top (279,334 to
330,627 um\ :sup:`2` in the first layout of run r12, with the top's
repeaters). The final layouts of run r12, with the lanes' antenna diodes and
the log read's kept repeaters, grew by 1.095 and 1.194. The floorplan
check holds a placed checkpoint at its planned utilization and the final
layout at its measured one, within one point of the target, and the top's
outline within 2.4:1 to 2.6:1.

Outline solution
~~~~~~~~~~~~~~~~

The lane's floorplan script steps the lane's width up from its least width on
the 0.48 um site grid. At each width it derives the lane's height from the
lane's planned area at 50%, then the top's outline from that lane, the log
banks and the top's planned area at 54%, and it takes the width whose top
comes nearest 2.5:1. The top's floorplan script derives its outline from the
lane's LEF and its own netlist by the same procedure, so both levels agree.
The figures below are those of run r12.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Size
     - Derivation
   * - lane least width 812.16 um
     - SRAM 784.48 um plus a side gap of 13.84 um on each side for the lane
       register bus (about 28 Metal2 and 28 Metal4 tracks each)
   * - lane planned cell area 277,509 um\ :sup:`2`
     - 255,769 x 1.085
   * - top planned cell area 329,614 um\ :sup:`2`
     - 279,334 x 1.18
   * - lane width 859.68 um
     - 1,791 sites, the width nearest 2.5:1. Each side gap is 37.60 um, and
       has no rows, so the lane register bus keeps about 78 Metal2 and 78
       Metal4 tracks on each side.
   * - outline 3,600.96 x 1,440.18 um, 2.500:1
     - see the tables below
   * - die areas 921,800 and 5,186,030 um\ :sup:`2`
     - lane and top, 0.9% and 0.7% within the specification's 930,000 and
       5,220,000

The margins are small. The lane grew by 1.095 in run r12 rather than 1.085,
and solved again with that growth the lane would be 862.08 um wide and the die
areas 927,600 and 5,213,500 um\ :sup:`2`. About 1.5% more cell area in both
levels would break both limits. Rows beside the banks in the wider side gaps
would recover about 28,000 um\ :sup:`2` of a lane. They are not used, because
the side gaps carry the lane register bus and the die areas are met without
them.

Lane
~~~~

From north to south the lane holds its north pins, bank O unrotated with its
pins facing south, the datapath band, bank E mirrored with its pins facing
north, and the port band above the south pins. Both banks' outputs enter the
datapath band directly, and the datapath is bit-sliced east to west in the
order of the SRAM pins, with the match units stacked between the two capture
registers.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Size
     - Derivation
   * - width 859.68 um
     - solved for the outline, with the banks 37.86 um from the west edge and
       37.34 um from the east edge
   * - core width 857.76 um
     - 0.96 um kept at each side
   * - rows for cells 172
     - 277,509 / 0.50 / 857.76 / 3.78 = 171.2, rounded up
   * - port band 8 rows, 30.24 um
     - the 67 front-end registers and their buffers beside the south pins
   * - datapath band 164 rows, 619.92 um
     - 172 less the port band
   * - bank with halos 207.90 um
     - 191.34 + 2 x 7.56 um halo = 206.46 um, 55 rows for bank E
   * - height 1,072.26 um
     - 3.78 + 30.24 + 207.90 + 619.92 + 206.46 + 3.96 (one row at the south
       and the die's rounding to the 0.42 um grid at the north)

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Size
     - Derivation
   * - channels 27.84 um
     - 28 um on the site grid (58 sites), within the limit of 30 um
   * - die margins 39.36 um (east, west), 41.58 um (north, south)
     - TopMetal1 and TopMetal2 rings 10 um wide and 6 um apart, 4 um from
       the core (30 um), and 9 um for pins, 39 um on the site and row grids
   * - core width 3,522.24 um
     - 4 x 859.68 + 3 x 27.84
   * - die width 3,600.96 um
     - 3,522.24 + 2 x 39.36
   * - log bank footprint 812.48 x 205.34 um
     - (784.48 + 2 x 14) x (191.34 + 14), a 14 um halo on the sides and the
       south (pin) side, flush with the core's north edge
   * - strip height from 54%, 268.03 um
     - (329,614 / 0.54 + 2 x 812.48 x 205.34) / 3,522.24
   * - strip height from the bank, 243.14 um
     - 191.34 + 14 + 10 rows (37.8 um) for the bank's write and read path,
       that lane's clock gate and bus master
   * - strip height used, 268.38 um
     - the larger of the two, rounded up to 71 rows
   * - lane row 1,088.64 um
     - 3 rows (11.34 um) for the top's front-end port buffers under the
       lanes, the lane's 1,072.26 um and a 5 um hard halo above it, rounded
       up to 288 rows
   * - die height 1,440.18 um
     - 41.58 + 1,088.64 + 268.38 + 41.58
   * - outline 3,600.96 x 1,440.18 um
     - 2.500:1

The final layouts of run r12 reach 50.1% in the lane and 54.5% in the top.
No rows stand under a log bank's halo, since their rails' via stacks would
meet the vias of the bank's own Metal5 grid on the TopMetal1 straps. The rows
in the strip's corners beside the banks (about 9,700 um\ :sup:`2`) stay and
are counted as free area.

The log banks sit in the north-west and north-east corners, above lanes 0
and 3, with their pins facing south and a band of rows under each for that
bank's write and read path and that lane's clock gate and bus master. The
register port and its crossing, the register file, the snapshot bank, the
loader, the log arbiter and the BIST controller sit in the middle of the strip
above lanes 1 and 2. The register port, trigger and test pins are on the north
edge between the banks. Lanes 0 and 3 reach the middle along the band under
their bank and over it on Metal5 and TopMetal2.

The host's log read runs from a bank's capture registers, fixed at its pins in
a corner of the strip, to the register file in the middle, about 1.6 mm. The
top's repair before the clock tree therefore gives every wire longer than
400 um a repeater, sizes every repeater on the capture registers' nets to at
least ``sg13g2_buf_2`` and keeps them from later repairs, which would size
them down by the estimates before the clock tree. The route is so planned
before the clock tree rather than left to the repair on the routed database.
In run r12 the wire takes 1.9 ns of this path instead of 4.6 ns, and the path
reads +0.27 ns at sign-off's capacitance before that repair, where run r09
read -0.46 ns.

Each lane's north inputs get an antenna diode in the first row over the
lane's halo. The lane's abstract gives the metal behind those pins inside the
lane (up to 1,000 um\ :sup:`2` on the bus in the side gaps), which the
router's antenna check leaves out and sign-off counts.

TopMetal1 track budget over bank O
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between the north pins and the datapath band crosses bank O, and
every front-end signal crosses bank E. Metal1 to Metal4 are blocked over the
bank and Metal5 runs horizontally, so only TopMetal1 crosses a bank north to
south. At 1.64 um width and spacing it can use every other 2.28 um track,
which gives 784.48 / 4.56 = 172 tracks over the bank. The lane's TopMetal1
supply straps (2.2 um wide, a VDD and VSS pair every 75.6 um, 22 over the
lane) each take about one and a half of those tracks, which leaves about
140.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - North signals
     - Count
     - Route
   * - ``clk``, ``rst_n``, ``enable``, ``disabled``, ``snapshot``
     - 5
     - over bank O
   * - lane register bus
     - 79
     - side gaps (78 and 77 tracks)
   * - event port and ``trigger``
     - 27
     - over bank O
   * - BIST port
     - 16
     - over bank O
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10
     - over bank O
   * - total
     - 137
     - 58 over bank O, 79 beside it

The 58 signals over bank O and the 67 front-end signals over bank E
(``rx_data``, ``rx_valid``, ``sync``, ``slip``) leave more than half of the
about 140 tracks free. The global router's TopMetal1 capacity over the banks
is reduced to every other track, so that a shortage shows at global route and
not first in detailed routing. The lane's global route in run r12 used 33% of
that reduced capacity.

Power grid and IR
-----------------

Each lane has Metal1 rails, TopMetal1 straps as its supply pins, and Metal5
straps over its banks that cross the banks' Metal4 supply pins (``VDD!`` and
``VDDARRAY!`` to VDD, ``VSS!`` to VSS). The top has a ring and a mesh on
TopMetal1 and TopMetal2, connected to the lanes' TopMetal1 straps where its
TopMetal2 straps cross them, and Metal5 straps over the log banks. It is fed
by six TopMetal2 taps per rail, three on the north edge and three on the
south edge at one sixth, one half and five sixths of the die width, which are
the IR analysis' only sources. TopMetal2 lines wider than 5 um keep 5 um from
a parallel neighbour over 50 um, in straps and rings too.

The static drop must stay within 2% of 1.2 V at 1.25 times full-load power.
The drop scales with the power, so that is 2% / 1.25 = 1.6% at full load,
19.2 mV. The drops of the two levels add, so the limit is shared.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - At full load
     - At 1.25 times
     - Path
   * - top
     - 1.1%, 13.2 mV
     - 1.375%, 16.5 mV
     - taps to the lanes' pins and the top's cells
   * - lane
     - 0.5%, 6.0 mV
     - 0.625%, 7.5 mV
     - the lane's pins to its cells
   * - sum
     - 1.6%, 19.2 mV
     - 2.0%, 24.0 mV
     -

Full load is all four lanes hunting in random data while the register port
reads the log. The sign-off runs of both levels take power from that
workload over the window in which the testbench holds full load (the figures
``power_from_ns`` and ``power_to_ns``), and the top counts each lane at the
power of the lane's own run, so the limits are held at full load. Over the
whole run, resets and the pattern load included, a lane averages only about
60% of its full-load power (run r13).

Timing budgets
--------------

Each figure is given for both speed grades. What is left inside the block is
the period less the budget outside and the setup uncertainty, so 8.08 ns at
120 MHz and 7.275 ns at 133 MHz for a path with nothing outside.

.. list-table::
   :header-rows: 1
   :widths: 26 20 27 27

   * - Path
     - Outside the block
     - Left inside, 120 MHz
     - Left inside, 133 MHz
   * - front-end inputs to the lane port registers
     - 5.4 ns
     - 8.333 - 5.4 - 0.25 = 2.68 ns
     - 7.5 - 5.4 - 0.225 = 1.875 ns
   * - lane port registers to ``sync``, ``slip``
     - 5.4 ns
     - 2.68 ns
     - 1.875 ns
   * - trigger register to ``trigger[3:0]``
     - 3.3 ns
     - 8.333 - 3.3 - 0.25 = 4.78 ns
     - 7.5 - 3.3 - 0.225 = 3.975 ns
   * - register port
     - 9 ns
     - 20 - 9 - 0.6 = 10.4 ns
     - 10.4 ns
   * - scan ports of the ``clk_core`` chains, ``mbist_done``, ``mbist_fail``
     - a quarter of the period, 2.08 ns and 1.875 ns
     - 8.333 - 2.08 - 0.25 = 6.0 ns
     - 7.5 - 1.875 - 0.225 = 5.4 ns
   * - scan ports of the ``clk_reg`` chain
     - a quarter of the period, 5 ns
     - 20 - 5 - 0.6 = 14.4 ns
     - 14.4 ns
   * - crossings between ``clk_reg`` and ``clk_core``, asynchronous inputs
     - bound by ``set_max_delay``
     - 8 ns, less than the 8.333 ns period
     - 7 ns, less than the 7.5 ns period
   * - SRAM to capture register
     - none
     - 8.08 - 6.73 = 1.35 ns after the clock to output
     - 7.275 - 6.73 = 0.545 ns after the clock to output
   * - rotator
     - none
     - about 4 ns of 8.08 ns for seven mux levels
     - about 4 ns of 7.275 ns

The time left on the front-end paths covers the pin, the 53 um drop to the
lane, the wire to a register at the pin and the lane's clock latency against
the top's mean. The trigger register sits beside the north pins. The
crossings and the asynchronous inputs carry ``set_max_delay
-ignore_clock_latency`` with no hold check. In shift every scan budget of
the top is a quarter of 40 ns, 10 ns. The requirement's 2.9 ns for the
front-end inputs is 8.333 - 5.4 before the setup uncertainty, and the same
sum is 7.5 - 5.4 = 2.1 ns at 133 MHz.

The lane is hardened with budgets of its own, counted from the mean clock
arrival at its registers. The top's share of each path is what the lane's
budget leaves outside it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Lane ports
     - Outside the lane
     - Left in the lane, 120 MHz
     - Left in the lane, 133 MHz
   * - ``rx_data``, ``rx_valid``
     - 5.5 ns, which is 5.4 ns at the top's pins and 0.1 ns for the top's
       port buffer and the 53 um drop
     - 8.333 - 5.5 - 0.25 = 2.58 ns
     - 7.5 - 5.5 - 0.225 = 1.775 ns
   * - ``sync``, ``slip``
     - 5.7 ns, which is 5.4 ns at the top's pins and 0.3 ns for the top's
       buffers and wire, which hold repair delays
     - 8.333 - 5.7 - 0.25 = 2.38 ns
     - 7.5 - 5.7 - 0.225 = 1.575 ns
   * - north inputs and outputs
     - 4.0 ns for the top's register and wire to the lane's pin
     - 8.333 - 4.0 - 0.25 = 4.08 ns
     - 7.5 - 4.0 - 0.225 = 3.275 ns
   * - lane scan ports
     - 30% of the period, 2.5 ns and 2.25 ns (12 ns in shift)
     - 8.333 - 2.5 - 0.25 = 5.58 ns
     - 7.5 - 2.25 - 0.225 = 5.025 ns

The time left in the lane at its north pins includes the crossing of bank O.

Power
-----

A disabled lane has its clock stopped by the top and never asserts ``A_MEN``.
The match-unit inputs are held still outside hunt, the capture registers are
enabled only in the cycle after a read, and the counters, the log banks'
paths and the top's register banks are clock-gated. The top's event log,
snapshot unit, loader, memory BIST controller and bus masters are stopped by
their coarse gates while they are idle. At least 90% of flip-flops sit behind
clock gates.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Workload
     - Target
     - Release 3.0's target against release 2.1 (run r28)
   * - all lanes disabled, clock running
     - at most 15% of full-load standard-cell power
     - at most 75% of release 2.1's standard-cell power: 3.8658 mW at
       120 MHz, 4.2870 mW at 133 MHz
   * - one lane comparing, three disabled
     - at most 35% of full-load standard-cell power
     - no more than release 2.1's 16.0355 mW at 120 MHz and 17.8064 mW at
       133 MHz
   * - full load
     -
     - no more than release 2.1's 60.8975 mW at 120 MHz and 67.6451 mW at
       133 MHz
   * - comparing lane
     - at most one pattern read a cycle on average
     -
   * - disabled lane
     - no SRAM enable
     -

With all lanes disabled and the host idle, only the top's clock tree up to
its gates, the gate cells, the timestamp, the core side of the register
bridge, the register file and the gate control run, and the stopped lanes
draw a little from the front end's data at their inputs. A comparing lane
has its match units still and reads about one bank word a cycle, against a
hunting lane whose N match units switch every cycle while it reads a new
word only every 64/N groups, so one comparing lane is well under a third of
full load. Every power target is measured as standard-cell power on the
final netlist at the typical corner with the testbench workloads, in each
speed grade at its own clock. The power summary of ``make power`` holds each
run to these targets, and its fault case ``make power-fault-target``, with
the disabled run's power set to release 2.1's, must fail.

Test
----

Scan
~~~~

Scan flops replace every flip-flop after the floorplan, and the chains are
stitched by placement after a first global placement. Each lane has four
chains (``scan_in[3:0]`` of the lane). At the top, ``scan_in[4n+k]`` enters a
segment of the top's own ``clk_core`` flops near lane n, whose last flop
drives the lane's ``scan_in[k]``, and the lane's ``scan_out[k]`` leaves on
``scan_out[4n+k]``. The rest of the top's ``clk_core`` flops form chains 16 to
18 and its ``clk_reg`` flops chain 19, so no chain changes clock domain and
none needs a lockup latch. The segments are sized so that the 19 ``clk_core``
chains come within 10% of their mean (about 636 flops), which sets a full load
at about 640 shift cycles. No chain ends on a synchronizer's first stage. In
shift both clocks run at 25 MHz, every clock gate, the coarse gates included,
is forced on by ``test_mode``, and the resets are held inactive. A scan shift
simulation passes a pattern through every chain.

Capture runs with ``test_mode`` high, ``scan_en`` low and both clocks at the
shift period, and the test program pulses one of the two clocks in each
capture, as the integration notes' section Scan states. ``make
capture-timing`` times capture flat on the final netlists of both levels,
setup at the slow corner and hold at both corners. The hold paths between
``clk_core`` and ``clk_reg`` are left out, since that procedure never
clocks both in one capture.

Spare cells
~~~~~~~~~~~

Each lane and the top's strip hold spare cells for metal-only ECOs, about 1%
of the level's cells, in groups spread over the rows so that every point
where a cell can stand is within about 150 um of a group. A lane's group holds
a scan flop, two NAND2, two NOR2, two inverters, a 2:1 multiplexer and an
AOI21, and a top group one of each. Their inputs are tied (a flop's reset
high, every other input low), their outputs are open, and their names begin
with ``spare_``. The flops hang on the core clock's tree and stay off the scan
chains. The floorplan check counts spares in the utilization, and
``scripts/check_spares.tcl`` checks their count, kinds, ties, open outputs,
clocks and reach on the final layouts. Release 3.0 places them afresh on its
new layout and uses none of them. Sign-off's equivalence compares the
registers and outputs of the design, which no spare drives, and passed with
the spares in place (run r18), as did its structure check. LVS compares them
as cells of both the layout and its netlist, and sign-off's cell count is that
of the synthesized netlist, which has none.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- on all ten SRAMs as described for the
controller. Its simulation on the final netlist is a hand-off item.

Testbench
~~~~~~~~~

A reference model (a SystemVerilog package) and this specification come
before the RTL. One harness, ``bungay_ed_tb``, holds the block and one
bus-functional model per interface: four front-end models (a pattern source at
any bit offset, error injection, valid gaps and slip response), the register
port model on ``clk_reg``, a trigger monitor and a test-pin model. The lane is
tested where it stands (instance ``dut.u_lane0``). The testbench reaches the
design only through its ports and registers. L_READS and L_CYCLES exist so
that it can measure pattern reads per compared word, and TIME_LO and TIME_HI
so that it can bring the timestamp near a 2\ :sup:`36` boundary. Each reset is
asserted with a falling edge after both clocks have run for a few cycles,
because a two-state simulator does not see a reset that is low from the start
of time. The runs and what each covers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``workload``
     - full load, every lane hunting random data and slipping after each
       sweep while the host reads the log, for the power activity
   * - ``throughput``
     - sustained compare of all four lanes without gaps, printing
       ``FIGURE compared_bits_per_cycle`` (256 at full rate) from two
       snapshots
   * - ``power_all_disabled``, ``power_one_lane``
     - the workloads for the two power ratios; with every lane disabled, a
       snapshot copies no lane, so its COMMAND write is answered at most
       nine ``clk_core`` cycles later than one that asks for no snapshot
   * - ``compare_lengths``
     - pattern reads per compared word and error-free compare at eight
       lengths from 512 to 65,536 (R1, R2)
   * - ``disable,losses,history``
     - accesses to disabled lanes, a load that includes one, disabling
       locked lanes, and a disable just after a snapshot (R3, R4, second
       review case 2). Then, after a reset, L_LOSSES in every lane's window
       against the losses that the harness sees as falls of ``sync`` with run
       and enable high, with and without a full log, its clears, no count on
       run falling or a disable in lock, and reset; a word compared with
       enable at 0 in lock is not counted. Then the history flags: sets by
       codes 0 and 2 with the queue full and the trigger mask at 0, no set by
       lock, slip or errors in hunt and verify, the clear of each bit, a set
       winning over a clear, a read in the cycle of a set, the flags kept
       across a counter clear, run, a snapshot, a disable and BIST, the
       cycles in which a read and a clear take effect against a loss of
       lock, and the flags cleared by reset.
   * - ``log``
     - loss of lock in the errored word's event, the snapshot bank against
       the lanes' capture registers, the snapshot gap and each SNAP_TIME
       against brackets (below), full-bank swaps and time entries across a
       2\ :sup:`36` boundary (R7, R9, case 6)
   * - ``search``
     - the full sweep of a 65,536-bit pattern, a false hit in the group of
       the true offset, and a late slip (R6, cases 1 and 5)
   * - ``mbist``
     - BIST entered during traffic and during log reads, with the log's
       discard count (R5, case 4), and the bank contents after a march
       stopped part-way (ones below the stop address, found by lanes that
       lock on an all-ones pattern without errors)
   * - ``reset_core``, ``reset_reg``, ``reset_both``
     - each reset alone and both together at their minimum lengths, in
       mid-traffic, in 48 positions of a register transfer, each followed by
       an access in the first cycle after it (case 3)

Every run starts with both resets at their minimum length from the state in
which the simulator starts.

The snapshot gap
~~~~~~~~~~~~~~~~

The register-port model counts ``clk_core`` cycles and notes the count when
it raises each request and when it sees each ``reg_ack``. The log test takes
two snapshots with 500 cycles' wait and the host's reads between them, and
checks the gap between their SNAP_TIME values, and each SNAP_TIME less the
value that the TIME_LO write of case 6 set, against brackets from these
counts: the earliest is the count at the request of the write that starts
it, the latest the count at its ``reg_ack``, each widened by one cycle for
edges that coincide. The brackets are about 80 cycles wide at any ratio of
the two clocks; the gap itself is set by the test's own traffic (2,470 cycles
at 8.333 ns and 2,576 at 7.5 ns in the sign-off bench of run r24), and a
gap of at least 500 cycles is still required. From release 2.0 this check is part of the testbench. It replaced
a fixed bound of 2,500 cycles, which the same function missed at 7.5 ns
(design review, finding R15); a trial of the corrected testbench on release
2.0's layouts passed at both grades before it was taken in (run r23).

``make gap-faults`` runs the log test at both clocks, and then on four
faults, each of which must fail on the gap at both clocks: the timestamp
held while the crossing's core side is busy, the timestamp at half rate,
and the brackets shifted up and down by 41 cycles, more than the crossing's
latency. CI and ``make signoff`` run it.

Proof of L_LOSSES
~~~~~~~~~~~~~~~~~

Saturation of L_LOSSES is shown by a proof rather than a test, since 65,535
losses take far longer than the testbench's budget. ``make losses-proof``
proves on the lane's register block, from reset and from any state, that the
count holds at 65,535, counts one for an event below it, holds without one,
is cleared at the edge of a clear and at the next one, and is read at 0x060.
``make losses-proof-fault`` runs the proof on a counter that wraps, which
must fail. CI runs both.

Proof of the snapshot bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

The snapshot bank's upper words are shown by a proof as well, because a
lane's bit-error count reaches bit 32 only after 2\ :sup:`32` errors, far
beyond the testbench. ``make snapshot-proof`` proves on the snapshot unit
alone, with the host's accesses and the lane buses' answers free within
their protocols, that a read of SNAP lane n word k after a command returns
exactly lane n's answer to its read of counter word k in that command (bits
15:0 for a high word), 0 for a lane not active at the command and after
reset, and SNAP_TIME as the timestamp of the cycle of the ``snapshot``
pulse. It also proves that the pulse and the copy reach exactly the lanes
active at the command, one transfer at a time per lane, each counter word
once, and that the command is answered only after the copy. A symbolic lane
and word are tracked, in one task for each lane. SNAP_TIME after a command
with no active lane is not covered. ``make snapshot-proof-fault`` runs the
proof on a unit whose lane 2 word 3 is written at every word of the copy and
on one that fills a lane left out of the copy with bus data, and both must
fail. CI runs both.

Other checks
~~~~~~~~~~~~

Besides the sign-off checks, short scripts of the project cover what the
sign-off command does not measure. ``make signoff`` runs those below at both
grades after signing both levels off, and each check has fault cases that
must fail. The proofs of L_LOSSES and of the snapshot bank, above, run in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds
   * - floorplan check
     - utilization, keep-outs, pin sides, macro orientation, channel widths,
       chains and routing layers, on every placed layout in CI and on the
       final layouts, with the top's pins against release 1.1's table
   * - ``pin-views-check``
     - ports, pins, outlines, SRAM places and taps against release 2.1's
       views (see Release 3.0: idle-power recovery)
   * - spare-cell check
     - count, kinds, ties, open outputs, clocks and reach of the spares
   * - TopMetal2 spacing
     - the kit's TM2.bR on the top's GDS, straps and rings included
   * - ``flat-timing``
     - setup and hold of the top with its lanes across the hierarchy
   * - ``capture-timing``
     - scan capture, flat, on the final netlists (see Scan)
   * - netlist simulations
     - a scan shift through every chain, the memory BIST with and without a
       stuck-at cell in each SRAM, and no control output unknown after
       reset from a four-state start, on the RTL and the final netlists
   * - ``four-state``
     - every run of the testbench on the RTL in the four-state simulator at
       the grade's period, with no listed miss. Its fault cases are the
       reset of ``mbist_fail`` left out, and release 3.0's harness of the
       ``search`` run, which fails at 120 MHz
   * - ``power-checks``
     - the power targets of section Power, gating and SRAM enables
   * - ``gate-proof``
     - the coarse gates' enables (see Release 3.0: idle-power recovery), at
       the widths of both configurations
   * - ``bank-depth``
     - the depth patch of the model and testbench on a copy: every locked
       run on release 3.0's RTL at the grade's period, and every run on the
       long-pattern RTL, each in both simulators (see Release 4.0: the
       long-pattern configuration)
   * - ``gate-tests``
     - directed runs of the coarse gates' tails on the RTL (a lane's last
       event for each lane, events queued and dropped as the last lane
       stops, BIST entry during a load, log reads and swaps with every lane
       disabled), and the hand mutants of the gates' logic that they catch
   * - ``power-breakdown``
     - each power run by level, unit and part, summing to the total within
       0.5%
   * - ``gap-faults``
     - the snapshot gap (see The snapshot gap)

Review rules
~~~~~~~~~~~~

The following rules answer the second review of the architecture, and each
has a directed run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Rule
   * - false hit in a group
     - After a failed verify, resume the same held word at the failed offset
       plus one with the lower offsets of that group masked, and move on by N
       only when the group has no untried hit.
   * - disable after a snapshot
     - The snapshot command is acknowledged only when every enabled lane's
       counters are in the snapshot bank. A BIST start waits for the copy.
   * - register-port reset in a transfer
     - The crossing's address, data and read-data holding registers have no
       reset. After ``rst_reg_n`` no request is accepted until the core
       reports through a synchronizer that the old transfer has finished.
   * - BIST and the log
     - Before ``A_BIST_EN`` rises, host log reads are finished and then held,
       both banks' fill counts and ownership are reset, and the discarded
       entries are added to the lost-event counts.
   * - late slip
     - A slip is issued after a sweep with no lock, the front end's maximum
       response time is ``slip wait``, and received words are discarded for
       that time before the next search word is held.
   * - 36-bit timestamp field
     - A time entry with the full 48-bit timestamp is written before every
       event whose upper timestamp bits differ from those last logged in that
       bank, and each bank starts with one.
