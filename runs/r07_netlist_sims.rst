r07: scan shift, reset and memory BIST simulations of the final netlists
========================================================================

The project's own simulations beside sign-off were run with ``make
sim-checks`` at commit 9cd7652. Together they took 31 s on 4 threads. They
read the routed netlists in the build folder, ``build/ed_lane/final.v``
(md5 871b60ca..., written 14:26) and ``build/bungay_ed/final.v`` (md5
7fc21c09..., written 14:21), the routed lane (r05) and the routed top
(r06) as the current stage scripts last made them. The RTL has not changed since those netlists were made. No
sign-off run had written a netlist of its own, so none was simulated.
Every run is four-state and uses the kit's cell models and the SRAM's
functional model, without timing. Each run ends with a pass or fail line
that make looks for, and each check has fault cases that must fail.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target and run
     - What it checks
     - Result
   * - ``sim-scan-lane``, scan_lane
     - lane: 4 chains, shift mode at 25 MHz
     - pass: 544, 544, 544 and 543 flops, 0 bits wrong
   * - ``sim-scan-top``, scan_top
     - top with its lanes: all 20 chains, lane chains through the top
     - pass: 16 lane chains as above, top chains 1,099, 1,102, 1,098
       and 93 flops, 0 bits wrong
   * - ``sim-reset-rtl``, reset_rtl and reset_rtl_at_zero
     - RTL: no control output unknown in reset and after it
     - pass, resets falling at 1 ns and low from time 0
   * - ``sim-reset-netlist``, reset_netlist and reset_netlist_at_zero
     - final top and lanes: the same
     - pass, both ways
   * - ``sim-mbist``, mbist_netlist
     - final top and lanes: memory BIST with the kit's SRAM model
     - pass: ``mbist_done`` 5,152 cycles (42.93 us) after ``mbist_en``,
       ``mbist_fail`` 0, no fail bit
   * - ``sim-mbist``, mbist_netlist_stuck
     - the same with a stuck-at-1 cell in lane 2's bank O
     - pass: ``mbist_fail`` 1, MBIST_STATUS bit 21 alone
   * - ``sim-mbist-banks``, mbist_stuck_NAME
     - the stuck cell in each of the ten SRAMs in turn
     - pass: each reported in its own bit, 16 to 25

Scan shift
----------

A script traces each chain in the netlist from ``scan_in`` through buffers
and inverters to the scan input of each flop in turn and on to
``scan_out``, and follows the top's lane chains through the lane netlist.
It fails on a step with no successor or two, and on a scan flop that lies
on no chain: all 2,175 of the lane and 3,392 of the top (12,092 with the
lanes) are on exactly one chain, and no chain inverts. The counts are the
expected lengths. The simulation holds ``test_mode`` and ``scan_en`` at 1
and the resets inactive, runs every clock at 25 MHz and shifts an 8-bit
marker and a 0110 stream into every chain at once. Each output must first
be known after exactly the chain's length in shifts, since every flop
starts unknown, and must then give the 72 bits in order::

  scan: chain 17 length 1102, first known output after 1102 shifts, 72 bits compared, 0 wrong
  scan: chain 19 length 93, first known output after 93 shifts, 72 bits compared, 0 wrong
  scan_top: SCAN PASS: 20 chains

Reset
-----

The testbench starts every register unknown, runs both clocks, asserts
both resets and releases them after their minimum lengths (6 ``clk_core``
and 4 ``clk_reg`` cycles). The resets fall at 1 ns in one run and are low
from time 0, without a falling edge, in the other. The front-end data, scan inputs and the
register port's address and data are unknown whenever they are not used.
From the end of the resets, at both edges of both clocks, it samples
``reg_ack``, ``reg_rdata``, every ``lane<n>_sync`` and ``lane<n>_slip``,
``trigger``, ``mbist_done`` and ``mbist_fail``, and each lane's
``disabled``, ``sync``, ``slip``, ``trigger``, ``event_valid``,
``lreg_ack``, ``lreg_rdata`` and ``mbist_fail``. Meanwhile it waits for
core ready, writes CONTROL first (so ``reg_rdata`` of a write comes before
any read), reads ID, enables all lanes, reads LANE_STATUS, each lane's
L_STATUS and one L_SEARCH, MBIST_STATUS and LOG_STATUS against their reset
values, and disables the lanes again. No output was unknown in any of the
four runs.

Where the resets fall at 1 ns, the same outputs are also sampled at 8 ns,
before the first clock edge. Only an asynchronous clear can have set them
by then, which the interface document (section Clocks and resets) asks of
every control register. The check after reset alone misses a register
whose reset is gone but whose clock runs during reset. With the lane's
``disabled`` register stripped of its reset it still passed, because the
lane's gate is open in reset. The check before the first edge fails it::

  8000 check: unknown before any clock edge in reset: u_lane0 u_lane1 u_lane2 u_lane3

Memory BIST
-----------

After both resets the testbench raises ``mbist_en`` 3 ns after a
``clk_core`` edge and counts edges until ``mbist_done`` is high. The
interface document (section Memory BIST) gives about 5,150 cycles, 43 us.
The run fails above 43 us and below the 5,120 cycles of the march itself.
``mbist_fail`` must stay low until ``mbist_done``. MBIST_STATUS must read
running after 1,000 cycles, then done with the expected fail bits, and
after ``mbist_en`` falls ``mbist_done`` and ``mbist_fail`` must be low
within four cycles with the fail bits kept. The fault model,
``checks/sram_stuck_model.sv``, wraps the kit's behavioral SRAM core and
stores 1 in bit 5 of address 37 of the one instance named on the command
line. Only the fault runs use it::

  mbist_netlist: MBIST PASS: mbist_done 5152 cycles (42933.8 ns) after mbist_en, mbist_fail 0, fail bits 0000000000
  mbist_netlist_stuck: MBIST PASS: mbist_done 5152 cycles (42933.8 ns) after mbist_en, mbist_fail 1, fail bits 0000100000

The 5,152 cycles are 2 over the rounded figure in the interface document.
They agree with a count of the controller's states: two synchronizer
stages, three entry states, 4 idle cycles before and after
``mbist_enable`` rises, the 5,120 operations, and 8 and 4 cycles to drain
and restore.

Fault cases
-----------

Each fault case writes a faulty copy into ``build/checks/faults`` and must
end with a non-zero exit and the named fail line.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Fault
     - Seen
   * - scan_lane_tied
     - lane chain 2, scan input of its 301st flop tied low
     - SCAN FAIL: 1 of 4 chains, chain 2 first known after 243 shifts,
       36 of 72 bits wrong
   * - scan_top_bypass
     - top chain 19, its 41st flop left out of the chain
     - SCAN FAIL: 1 of 20 chains, chain 19 first known after 92 shifts,
       35 bits wrong
   * - reset_rtl_removed
     - RTL copy of the BIST controller without the reset of ``mbist_fail``
     - RESET X FAIL: ``mbist_fail`` unknown from 83 ns on
   * - reset_netlist_removed
     - top netlist copy with that flop's reset pin tied inactive
     - RESET X FAIL: the same
   * - reset_lane_removed
     - lane netlist copy with the reset pin of ``disabled`` tied inactive
     - RESET X FAIL: every lane unknown at 8 ns, known after reset
   * - mbist_netlist_unexpected
     - stuck cell in log bank 1 in a run that expects none
     - MBIST FAIL: ``mbist_fail`` 1 and MBIST_STATUS 0x02000006, 3
       checks failed

Not covered
-----------

The simulations have no timing: specify blocks are off and nothing is
annotated, so they show function, not timing. Shift timing and hold on the
chains are sign-off's. The netlists' clock trees gave no races here, since
every chain measured its exact length. The scan runs check shift only,
with no capture cycle. The reset runs watch the lanes disabled and idle,
not in hunt or lock, and leave out the lane outputs that ``event_valid``
qualifies. The BIST runs enter from the state after reset, while the
testbench's own BIST run enters during traffic on the RTL. The lane's
netlist is simulated alone only for scan. Its reset and BIST behaviour are
seen inside the top. The stuck cell is one model of an SRAM fault. A fault
that only a particular background or address order finds was not tried.
