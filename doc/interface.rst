Bungay-ED interface
===================

Bungay-ED (module ``bungay_ed``) is the error detector of a four-lane bit error
ratio tester. Each lane receives one 64-bit word a cycle from the SiGe front
end on ``clk_core`` and answers with a sync status, a bit-slip request and a
trigger pulse. A host reaches the setup, the patterns, the counters and the
error-event log through a request-and-acknowledge register port on its own
clock, ``clk_reg``. Each lane is the hardened partition ``ed_lane``, placed
four times as ``u_lane0`` to ``u_lane3``.

This document gives what is seen at the ports and registers of both levels.
Every number that verification needs is stated here once. The internal
structure and the pipeline are in the specification. The long-pattern
configuration of release 4.0 differs only as given in its own section at the
end.

Conventions
-----------

All signals are active high except the resets, which end in ``_n``. A cycle is
a cycle of the clock named for the port. A register is read and written as a
32-bit word, byte addresses are used, and address bits [1:0] are ignored.
Unlisted bits read 0 and ignore writes.

Bit 0 of a received word (``rx_data[0]``) is the earliest bit on the line.
Pattern bit positions run from 0 to L-1, and a received word is aligned at
offset p when its bit i equals pattern bit (p + i) mod L for every i. A
position in an event or a register is such an offset.

The timestamp is a free-running 48-bit count of ``clk_core`` cycles. It is 0 in
the first cycle after the core's synchronized reset ends, wraps modulo
2\ :sup:`48`, and can be set through TIME_LO and TIME_HI. A 48-bit counter is read as a low word (bits 31:0) and a high word
(bits 47:32 in bits 15:0).

Ports of ``bungay_ed``
----------------------

Front-end ports sit on the south edge below their lane. The register port,
triggers and test pins sit on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 120 MHz (8.333 ns), or 133 MHz (7.5 ns) in the faster
       speed grade (see the specification, section Speed grades).
   * - ``clk_reg``
     - in
     -
     - Register-port clock, 50 MHz (20 ns), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously and released through a
       synchronizer on ``clk_core``.
   * - ``rst_reg_n``
     - in
     - async
     - Register-port reset, active low. Asserted asynchronously and released
       through a synchronizer on ``clk_reg``.
   * - ``lane<n>_rx_data[63:0]``, n = 0 to 3
     - in
     - ``clk_core``
     - Received word of lane n. Bit 0 is the earliest bit.
   * - ``lane<n>_rx_valid``
     - in
     - ``clk_core``
     - The word on ``lane<n>_rx_data`` is valid in this cycle. Cycles without
       it are skipped and never counted.
   * - ``lane<n>_sync``
     - out
     - ``clk_core``
     - Lane n is in lock. Driven straight from the lane's port register.
   * - ``lane<n>_slip``
     - out
     - ``clk_core``
     - One-cycle bit-slip request to the front end. Driven straight from the
       lane's port register.
   * - ``trigger[3:0]``
     - out
     - ``clk_core``
     - One-cycle pulse for each event of lane n whose trigger mask bit is set.
   * - ``reg_req``
     - in
     - ``clk_reg``
     - Host request, held until ``reg_ack``.
   * - ``reg_write``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read. Stable while ``reg_req`` is high.
   * - ``reg_addr[31:0]``
     - in
     - ``clk_reg``
     - Byte address. Stable while ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - One-cycle acknowledgement that ends a transfer.
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - Read data, valid in the ``reg_ack`` cycle of a read.
   * - ``test_mode``
     - in
     - static
     - Forces the clock gates open and replaces each synchronized reset by
       its pin. 0 in the functional and memory BIST modes.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. 0 in the functional and memory BIST modes.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - shift
     - Scan chains. Bits 4n+3 to 4n are lane n's four chains, bits 18 to 16
       the top's ``clk_core`` chains and bit 19 its ``clk_reg`` chain.
       ``scan_out`` is 0 until the chains are stitched.
   * - ``mbist_en``
     - in
     - async
     - Runs the memory BIST while high. Synchronized on ``clk_core``.
   * - ``mbist_done``
     - out
     - ``clk_core``
     - The march has ended. Stays high until ``mbist_en`` falls.
   * - ``mbist_fail``
     - out
     - ``clk_core``
     - With ``mbist_done``, at least one SRAM failed. Low while
       ``mbist_done`` is low.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Ports
     - Budget outside the block
     - Left inside at setup, 120 MHz
     - Left inside at setup, 133 MHz
   * - ``lane<n>_rx_data``, ``lane<n>_rx_valid``
     - 5.4 ns input delay
     - 8.333 - 5.4 - 0.25 = 2.68 ns
     - 7.5 - 5.4 - 0.225 = 1.875 ns
   * - ``lane<n>_sync``, ``lane<n>_slip``
     - 5.4 ns output delay
     - 2.68 ns
     - 1.875 ns
   * - ``trigger[3:0]``
     - 3.3 ns output delay
     - 8.333 - 3.3 - 0.25 = 4.78 ns
     - 7.5 - 3.3 - 0.225 = 3.975 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 9 ns input delay on ``clk_reg``
     - 20 - 9 - 0.6 = 10.4 ns
     - 10.4 ns
   * - ``reg_ack``, ``reg_rdata``
     - 9 ns output delay on ``clk_reg``
     - 10.4 ns
     - 10.4 ns

Delays count from the mean clock arrival at the block's port registers. The
setup uncertainties are 3% of each period: 0.25 ns for ``clk_core`` at
120 MHz, 0.225 ns at 133 MHz and 0.6 ns for ``clk_reg``. The budgets outside
the block are the same in both grades. The test pins are static in the
functional and memory BIST modes.

Ports of ``ed_lane``
--------------------

Every lane port is synchronous to ``clk``, which is ``clk_core`` after the
lane's clock gate in the top. Outputs are driven from registers, settle
within 1.6 ns of the edge and change only after it.

.. list-table::
   :header-rows: 1
   :widths: 26 7 9 58

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - Lane clock. Stopped by the top while the lane is disabled.
   * - ``rst_n``
     - in
     - north
     - Lane reset, active low, asserted asynchronously and released
       synchronously to ``clk``.
   * - ``rx_data[63:0]``, ``rx_valid``
     - in
     - south
     - Received word and its valid, registered at the south pins.
   * - ``sync``
     - out
     - south
     - High in lock.
   * - ``slip``
     - out
     - south
     - One-cycle bit-slip request, in the cycle of the slip event.
   * - ``enable``
     - in
     - north
     - Lane enable from the top's CONTROL register.
   * - ``disabled``
     - out
     - north
     - The lane is in the disabled state. 1 after reset.
   * - ``snapshot``
     - in
     - north
     - One-cycle command to copy the three counters into their capture
       registers.
   * - ``lreg_req``, ``lreg_write``, ``lreg_addr[11:0]``, ``lreg_wdata[31:0]``
     - in
     - north
     - Lane register bus request from the top's master.
   * - ``lreg_ack``, ``lreg_rdata[31:0]``
     - out
     - north
     - Lane register bus acknowledgement and read data.
   * - ``event_valid``
     - out
     - north
     - An event is presented in this cycle. At most one a cycle.
   * - ``event_code[1:0]``
     - out
     - north
     - 0 errored word, 1 lock, 2 errored word with loss of lock, 3 slip.
   * - ``event_position[15:0]``
     - out
     - north
     - Offset of the event's word (see Events).
   * - ``event_errors[6:0]``
     - out
     - north
     - Bit errors of the event (see Events).
   * - ``trigger``
     - out
     - north
     - One-cycle pulse with an event whose code's mask bit in L_CONTROL is
       set.
   * - ``mbist_enable``
     - in
     - north
     - Hands both banks to the BIST collars (``A_BIST_EN``).
   * - ``mbist_req``, ``mbist_write``, ``mbist_addr[8:0]``, ``mbist_data``
     - in
     - north
     - One BIST operation a cycle on both banks. ``mbist_data`` is the solid
       background written, or expected by a read.
   * - ``mbist_clear``
     - in
     - north
     - Clears both fail bits.
   * - ``mbist_fail[1:0]``
     - out
     - north
     - Sticky fail bits, bit 0 bank E, bit 1 bank O.
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - in
     - north
     - Test controls and the lane's four scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - north
     - Scan chain outputs, 0 until stitched.

``ed_lane`` has the parameter ``MATCH_UNITS`` (N). It is 16 by its default and
is never overridden at the instance.

Clocks and resets
-----------------

Both clocks must run during every reset and from then on. ``clk_core`` feeds
the lanes through one clock gate each. A lane's gate is open while the lane is
enabled or has not yet raised ``disabled``, while the memory BIST runs, and in
test mode.

Each reset is asserted asynchronously and clears every control register of its
domain at once. It is released through a two-flop synchronizer in its own
domain, so its effect ends on the second or third edge of its clock after the
pin rises. The crossing's holding registers, the SRAM contents and datapath
registers that are qualified by a valid have no reset. In test mode each
synchronized reset is replaced by its pin, which shift holds inactive.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - What it clears alone
     - Minimum length
   * - ``rst_core_n``
     - Every ``clk_core`` register of the top and, through ``rst_n``, all four
       lanes: lanes disabled with their gates closed and patterns invalid
       (the gates are open while the reset is asserted and close as it ends),
       counters, snapshot bank, loader, log (bank 0 active and empty, bank 1
       released, LOG_LOST 0), BIST controller, timestamp and STICKY. REG_STATUS
       reads core not ready within three ``clk_reg`` cycles. The ``clk_reg``
       side and a request that it holds are not touched.
     - 6 cycles of ``clk_core`` in both grades (50 ns at 120 MHz, 45 ns at
       133 MHz)
   * - ``rst_reg_n``
     - The ``clk_reg`` side of the register port: ``reg_ack`` low,
       ``reg_rdata`` 0, no request held. The core and the lanes keep running,
       and an access that the core has started is completed there.
     - 4 cycles of ``clk_reg`` (80 ns)
   * - ``rst_n`` (lane)
     - Every control register of the lane: state disabled, ``disabled`` 1,
       ``sync``, ``slip``, ``trigger``, ``event_valid``, ``lreg_ack`` and the
       banks' enables 0, pattern invalid, configuration registers to their
       reset values, counters and capture registers 0. It needs no clock edge.
     - 1 cycle of ``clk``. The top holds it for the core reset and its
       release, at least 8 cycles.

The lengths follow from what each reset must clear.

* ``rst_core_n``. A lane's clock gate latches its enable while ``clk_core`` is
  low, so one ``clk_core`` cycle inside the reset closes every gate. The longer
  need is the register-port handshake. If the reset clears the core's
  acknowledgement of a transfer after the ``clk_reg`` side has already sampled
  it, that side completes the transfer and withdraws its request, and the core
  must not see the old request again once it leaves reset. The
  acknowledgement is cleared R after the pin's fall reaches the core's reset
  synchronizer. R is the synchronizer's clear to output, the reset tree and
  the acknowledgement's own clear, 3.43 ns at the slow corner with 5% OCV on
  the final layout (``make reset-ack``, run r35). The pin's path to the
  synchronizer delays the release equally, so it drops out. The last sample
  can fall up to the crossing bound B after the clear. The request then falls
  two ``clk_reg`` cycles (40 ns) later and needs up to B to cross, so it is
  low at the core's request synchronizer by R + B + 40 + B ns. That
  synchronizer first samples no earlier than two ``clk_core`` periods T after
  the release (one for the reset synchronizer, one for its own first stage).
  The reset must therefore last more than R + 2B + 40 - 2T ns.

  .. list-table::
     :header-rows: 1
     :widths: 36 32 32

     * - Figure
       - 120 MHz
       - 133 MHz
     * - period T, crossing bound B
       - 8.333 ns, 8 ns
       - 7.5 ns, 7 ns
     * - request low at the core
       - 3.43 + 8 + 40 + 8 = 59.43 ns
       - 3.43 + 7 + 40 + 7 = 57.43 ns
     * - first sample, after the release
       - 2 x 8.333 = 16.67 ns
       - 2 x 7.5 = 15 ns
     * - low time needed
       - 59.43 - 16.67 = 42.76 ns
       - 57.43 - 15 = 42.43 ns
     * - 6 cycles
       - 50 ns, 7.24 ns to spare
       - 45 ns, 2.57 ns to spare

  Six cycles are therefore the minimum in both grades. Five cycles (41.7 ns
  at 120 MHz, 37.5 ns at 133 MHz) could let a completed write be performed a
  second time after the reset. Six cycles hold only while R is less than
  10.66 ns at 120 MHz and less than 6 ns at 133 MHz, which ``make reset-ack``
  checks on the final layout at each grade.
* ``rst_reg_n``. Nothing in the ``clk_reg`` domain needs a clock edge to be
  cleared. The handshake does not depend on the length either, because the
  synchronized busy flag of the core side starts as busy and must be seen idle
  twice before a request is taken. Four cycles are kept as the minimum so that
  the pulse reaches every register through the reset tree with a wide margin.
* ``rst_n``. The lane has no synchronizer of its own and every control
  register is cleared asynchronously, so the lane needs only the one cycle in
  which an SRAM access that has started ends.

Accesses during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

* While ``rst_core_n`` is low or the core's reset has not yet ended, a host
  request to any address other than REG_STATUS is held without an
  acknowledgement. It is performed against the reset state as soon as the
  core's reset has ended and the request has crossed. REG_STATUS is answered
  by the ``clk_reg`` side alone and reads 0 in bit 0.
* A request raised in the first ``clk_reg`` cycle after ``rst_core_n`` rises
  is performed in the same way, after the core's synchronizer has released
  the reset. Its outcome is that of the reset state (all lanes disabled).
* A transfer in flight when ``rst_core_n`` falls completes exactly once at the
  register port. If its acknowledgement had crossed before the reset, the
  transfer ends with the core's answer from before the reset and is not
  performed again. Otherwise it is performed again against the reset state
  and ends with that answer. A write in the first case may have taken effect
  before the reset, where the reset then undoes it.
* While ``rst_reg_n`` is low, ``reg_ack`` stays low and ``reg_req`` is
  ignored. After the reset ends, no request is accepted until the
  synchronized busy flag of the core side has been seen idle, that is until
  any access that the reset cut short has finished in the core. A request
  that is high in the first cycle after ``rst_reg_n`` rises, or held across
  the reset, is then taken as a new request and completed normally.
* A transfer cut short by ``rst_reg_n`` is never acknowledged. The core has
  either performed it once or not at all. A read with a side effect
  (LOG_DATA_HI) may have advanced LOG_INDEX, so the host reads LOG_INDEX again
  after this reset.
* Front-end inputs are ignored while a lane is in reset and, after the reset,
  until the lane is enabled and running. ``sync``, ``slip`` and ``trigger``
  are 0 from the assertion of the reset.
* A core reset during the memory BIST ends it at once. The SRAM contents are
  undefined afterwards, which the reset state already assumes (patterns
  invalid, log empty). If ``mbist_en`` is still high when the core leaves
  reset, a new BIST starts.
* At lane level a request on the lane register bus while ``rst_n`` is low is
  not acknowledged. In the top the master and the lanes leave reset on the
  same edge, so no lane transfer is in flight across a reset.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and (for a write)
``reg_wdata`` stable, and holds all four until ``reg_ack`` is high for one
``clk_reg`` cycle. ``reg_rdata`` carries the read data in that cycle. The host
drops ``reg_req`` in the cycle after ``reg_ack`` and may raise it again one
cycle later. Every transfer is acknowledged, including those to unmapped
addresses and to disabled lanes. ``reg_rdata`` changes only in a ``reg_ack``
cycle and is 0 after ``rst_reg_n``. For a write its value is undefined.

Crossing
~~~~~~~~

The ``clk_reg`` side takes a request when it is idle and the core is not busy,
and copies address, data and direction into holding registers that have no
reset. It raises a request level toward the core. The core side sees that
level through a synchronizer, performs the access, puts the read data into a
holding register that has no reset and raises an acknowledgement level. The
``clk_reg`` side sees the acknowledgement through a synchronizer, and at the
first edge at which the synchronized acknowledgement is high it copies the
read data, pulses ``reg_ack`` and drops its request. The core drops its
acknowledgement when it sees the request fall. The core side also reports a
busy flag (request seen, access running or acknowledgement high) through a
synchronizer whose reset value is busy, and the ``clk_reg`` side takes a
new request only while that flag reads idle. A read of REG_STATUS is the
exception, which the ``clk_reg`` side answers alone whatever the core is
doing, within three ``clk_reg`` cycles of the later of the request's rise and
the end of the ``clk_reg`` side's reset (two ``clk_reg`` edges after
``rst_reg_n`` rises). Every path between the two domains is bounded to
less than one ``clk_core`` period: 8 ns at 120 MHz and 7 ns at 133 MHz.

A transfer therefore takes four synchronizer crossings plus the access, about
2 x (3 x 8.3 + 3 x 20) = 170 ns for a plain register at 120 MHz and
2 x (3 x 7.5 + 3 x 20) = 165 ns at 133 MHz. Accesses that wait for
the lanes take longer (see below). The register port is strictly one
transfer at a time, so two host requests never meet in the core.

Address map of ``bungay_ed``
----------------------------

Every address outside this map (including any with bits 31:15 set) reads 0,
ignores writes and is acknowledged. Reset values are 0 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x42454431.
   * - 0x0004
     - REG_STATUS
     - RO
     - [0] core ready. Answered by the ``clk_reg`` side, also while the core
       is in reset. Falls within three ``clk_reg`` cycles after
       ``rst_core_n`` falls, and rises within four ``clk_reg`` cycles after
       the core's reset has ended.
   * - 0x0008
     - CONTROL
     - RW
     - [3:0] lane enable. A write is acknowledged once every lane has reached
       the written state (``disabled`` low for a 1, high for a 0). Cleared on
       BIST entry, and reads 0 with writes ignored while BIST mode lasts.
   * - 0x000C
     - LANE_STATUS
     - RO
     - [3:0] lane ``disabled``, [7:4] lane ``sync``.
   * - 0x0010
     - STICKY
     - W1C
     - [3:0] a host access to lane n found it disabled. [7:4] the pattern
       loader skipped lane n. A set in the same cycle as a clear wins.
   * - 0x0014
     - COMMAND
     - WO
     - [0] snapshot. Acknowledged when every lane that was enabled at the
       command has its counters in the snapshot bank. A write with bit 0 at 0
       does nothing.
   * - 0x0018
     - TIME_LO
     - RW
     - A read returns timestamp bits 31:0 and holds bits 47:32 for TIME_HI. A
       write sets the timestamp to {TIME_HI as written, write data}, and the
       count goes on from there.
   * - 0x001C
     - TIME_HI
     - RW
     - [15:0] a read returns the bits held by the last TIME_LO read. A write
       holds the upper bits for the next TIME_LO write.
   * - 0x0100
     - SNAP_TIME_LO
     - RO
     - Timestamp of the last snapshot, bits 31:0.
   * - 0x0104
     - SNAP_TIME_HI
     - RO
     - [15:0] timestamp bits 47:32.
   * - 0x0110 + 0x20 n
     - SNAP lane n
     - RO
     - +0x0 bits compared low, +0x4 high, +0x8 bit errors low, +0xC high,
       +0x10 errored words low, +0x14 high. 0 for a lane disabled at the
       command.
   * - 0x0200
     - LOAD_LANES
     - RW
     - [3:0] target lanes of the next load, read at the LOAD_LENGTH write.
   * - 0x0204
     - LOAD_LENGTH
     - RW
     - [16:0] pattern length L. A write starts a load (see Pattern load).
       Reads the last value written, legal or not.
   * - 0x0208
     - LOAD_DATA
     - WO
     - Next 32 pattern bits. Acknowledged after the lane writes finish.
   * - 0x020C
     - LOAD_STATUS
     - RO
     - [0] load active, [1] last LOAD_LENGTH rejected, [31:16] data words
       received in the current or last load. Every LOAD_LENGTH write clears
       the count, a rejected one too, and BIST entry leaves it.
   * - 0x0300
     - LOG_STATUS
     - RO
     - [9:0] entries in the host bank, [10] host owns a bank, [11] index of
       the host bank, or of the released bank while [10] is 0 (1 after
       reset), [25:16] entries in the active bank, [26] swap pending,
       [27] BIST cleared the log (sticky).
   * - 0x0304
     - LOG_CONTROL
     - WO
     - [0] release the host bank, [1] request a swap, [2] clear LOG_STATUS[27].
   * - 0x0308
     - LOG_INDEX
     - RW
     - [8:0] host read index.
   * - 0x030C
     - LOG_DATA_LO
     - RO
     - Bits 31:0 of the host bank's entry at LOG_INDEX.
   * - 0x0310
     - LOG_DATA_HI
     - RO
     - Bits 63:32 of the same entry, then LOG_INDEX advances by one modulo
       512.
   * - 0x0320 + 4 n
     - LOG_LOST lane n
     - RO, write clears
     - Events of lane n dropped at a full queue or discarded at BIST entry
       (queued, or an entry of either bank, read or not), modulo
       2\ :sup:`32`.
   * - 0x0400
     - MBIST_STATUS
     - RO
     - [0] running, [1] done, the level of ``mbist_done``, [2] fail, the OR
       of bits 25:16, [17:16] lane 0 banks E and O, [19:18]
       lane 1, [21:20] lane 2, [23:22] lane 3, [25:24] log banks 0 and 1.
   * - 0x1000 + 0x1000 n
     - lane n window
     - lane map
     - 4 KB window onto lane n's registers, ``lreg_addr = reg_addr[11:0]``,
       n = 0 to 3.

Lane register bus
-----------------

Each lane has its own bus from a master in the top. Master and lane are both
clocked from ``clk_core``, so the bus is synchronous. The master's clock
passes a coarse clock gate of its own, which opens in the cycle in which a
transfer starts and closes after the transfer has ended.

1. The master raises ``lreg_req`` with ``lreg_write``, ``lreg_addr`` and
   ``lreg_wdata`` stable, and holds them until it samples ``lreg_ack``.
2. The lane samples the request. At the first edge where ``lreg_req`` is high
   and ``lreg_ack`` is low it performs the access and drives ``lreg_ack``
   high for the next cycle, with ``lreg_rdata`` holding the register's value
   from before that edge (``ack <= req & ~ack``). L_STATUS[10:9] are the
   exception, see History flags.
3. The master samples ``lreg_ack`` and drops ``lreg_req`` in the next cycle.
   It may raise the next request one cycle after that.

A transfer therefore takes three cycles. A write takes effect at the edge at
which the lane acknowledges it. ``lreg_rdata`` is 0 outside an acknowledged
read. The lane answers transfers in every state while its clock runs.

The master checks the lane before each transfer. If ``disabled`` is 1 or
``enable`` is 0 it completes the transfer itself in the same three cycles:
a read returns 0, a write is dropped, and STICKY[n] is set for a host access
or STICKY[4+n] for a loader access. The lane's gate stays closed and its
SRAMs stay off. The master serves the host's window accesses, the pattern
loader and the snapshot copy, which never overlap, because each is part of
one register-port transfer.

Address map of ``ed_lane``
--------------------------

``lreg_addr`` is a byte address. Unmapped addresses read 0 and ignore writes.
Write-only registers read 0 and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 70

   * - Address
     - Name
     - Access
     - Contents (reset value)
   * - 0x000
     - L_CONTROL
     - RW
     - [0] run (0). [1] slip enable (0). [2] clear counters, write 1, reads
       0. [7:4] trigger mask (0): bit 4+c enables the trigger for event code
       c, so [4] errored word, [5] lock, [6] errored word with loss of lock,
       [7] slip. Run is cleared when the lane enters the disabled state.
   * - 0x004
     - L_STATUS
     - RO, [10:8] W1C
     - [2:0] state (0 disabled, 1 idle, 2 hunt, 3 verify, 4 lock), [4]
       pattern valid, [8] pattern write rejected (sticky, a set wins over a
       clear). [9] error history and [10] loss-of-lock history (0), see
       History flags.
   * - 0x008
     - L_LENGTH
     - RW
     - [16:0] pattern length L (0). A write clears pattern valid. Legal
       lengths are 512 to 65,536.
   * - 0x00C
     - L_SEARCH
     - RW
     - [6:0] search tolerance, bit errors allowed in a 64-bit match (4).
       [15:8] verify words (16, 0 acts as 1). [23:16] verify errors allowed
       (8).
   * - 0x010
     - L_LOSS
     - RW
     - [15:0] loss window in valid words (1,024, 0 acts as 1). [31:16] loss
       threshold in bit errors (64).
   * - 0x014
     - L_SLIP
     - RW
     - [7:0] slip wait in cycles (32).
   * - 0x020
     - L_PADDR
     - RW
     - [10:0] pattern half-word index h (0).
   * - 0x024
     - L_PDATA
     - WO
     - Writes 32 bits at h, then h advances by one modulo 2,048.
   * - 0x028, 0x02C
     - L_HEAD_LO, L_HEAD_HI
     - RW
     - Head register, a copy of pattern word 0 (0).
   * - 0x030, 0x034
     - L_WRAP_LO, L_WRAP_HI
     - RW
     - Wrap register, the 64 bits that follow word W-1 (0).
   * - 0x038
     - L_COMMIT
     - WO
     - Any write sets pattern valid if L is legal and the lane is idle.
   * - 0x040, 0x044
     - L_BITS_LO, L_BITS_HI
     - RO
     - Captured count of bits compared.
   * - 0x048, 0x04C
     - L_ERRORS_LO, L_ERRORS_HI
     - RO
     - Captured count of bit errors.
   * - 0x050, 0x054
     - L_WORDS_LO, L_WORDS_HI
     - RO
     - Captured count of errored words.
   * - 0x058
     - L_READS
     - RO
     - Pattern bank reads, a cycle that reads both banks counting two,
       modulo 2\ :sup:`32`.
   * - 0x05C
     - L_CYCLES
     - RO
     - Valid words compared in verify and lock, modulo 2\ :sup:`32`.
   * - 0x060
     - L_LOSSES
     - RO
     - [15:0] passages from lock to hunt because the bit errors of a loss
       window passed the threshold, saturating at 65,535 (0). [31:16] read 0.
       Added in release 1.1.

Pattern writes are L_LENGTH, L_PADDR, L_PDATA, L_HEAD_LO to L_WRAP_HI and
L_COMMIT. They are performed only in the idle state. In any other state they
are acknowledged, dropped, and set L_STATUS[8].

L_CONTROL, L_SEARCH, L_LOSS and L_SLIP can be written in every state. L_CONTROL
and the search tolerance apply from the next word or group. The verify fields
of L_SEARCH are taken when a verify starts, so a write during a verify applies
from the next one. A write to L_LOSS in lock ends the current loss window: its
count is dropped and a new window with the new settings starts at the next
word. L_SLIP is taken when a slip wait starts and applies from the next one.

Lane operation
--------------

States
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Behaviour and exits
   * - disabled
     - After reset. ``disabled`` is 1, the banks' enables, ``sync``, ``slip``,
       ``trigger`` and ``event_valid`` are 0. At the first edge with
       ``enable`` at 1 the lane goes to idle and ``disabled`` falls.
   * - idle
     - Configuration and pattern writes are performed. With run and pattern
       valid both 1 the lane goes to hunt.
   * - hunt
     - Search for the stream's offset. A hit goes to verify.
   * - verify
     - Compares the verify words from the hit's candidate. Passing goes to
       lock, failing back to hunt.
   * - lock
     - ``sync`` is 1 and every valid word is compared and counted. Passing
       the loss threshold goes to hunt.

In every state but disabled, ``enable`` at 0 takes the lane to disabled at the
next edge. At that edge the lane drops the banks' enables, ``sync``, ``slip``,
``trigger`` and ``event_valid``, raises ``disabled`` and clears run. Events
still in its pipeline are discarded. The top keeps the lane's clock running
until it sees ``disabled`` high, and then stops it. Configuration registers,
the pattern and pattern valid are kept while the lane is disabled. Run at 0
takes the lane from hunt, verify or lock to idle. The counters, L_READS,
L_CYCLES and L_LOSSES are cleared by reset, by L_CONTROL[2] and when run
rises.

Search, verify and lock
~~~~~~~~~~~~~~~~~~~~~~~

On entering hunt the lane holds the next valid received word R. The lane takes
words from ``rx_data`` only in hunt, verify and lock. It compares R
with the pattern at offsets in groups of N (g = 0, N, 2N and so on below L),
one group a cycle. A hit is an offset whose 64-bit window differs from R in at
most the search tolerance. Offsets at or above L in the last group are masked.
The lowest hit of a group wins. The candidate for each later word is the hit
offset plus 64 times the valid words received since R, modulo L, so gaps in
``rx_valid`` never misalign it.

If R was on ``rx_data`` in cycle r and the hit lies in the group issued k
cycles after the sweep's first group (resumed groups counting as cycles), the
first verify word is the first valid word on ``rx_data`` in cycle r + k + 7
or later, and its offset is the candidate. The words in between are tracked
but not compared. Verify compares ``verify words`` valid words from it against the
pattern. If their bit errors in total are at most ``verify errors allowed``,
the lane locks and issues the lock event at the last verify word. Verify ends
early, as failed, at the first word that takes the total above the allowance.
Words already in the pipeline behind the failing word are discarded. A failed
verify resumes the same held word R in the same group at the failed offset plus one, with the
lower offsets of that group masked, and moves on by N only when the group has
no untried hit. A true offset that lies above a false hit in one group is
therefore always tried.

A sweep ends when every offset below L has been tried without a lock. With
slip enable set, the lane then pulses ``slip`` for one cycle with a slip
event. The words on ``rx_data`` in the cycle of the pulse and in the ``slip
wait`` cycles after it (S cycles, S = L_SLIP[7:0]) are discarded, and the new
R is the first valid word in a later cycle, after which the sweep starts
again at offset 0. The front end must therefore apply a slip to every word
that it presents from S + 1 cycles after the pulse cycle on. S = 0 still
discards the word of the pulse cycle. Without slip enable the lane holds a
new R at once. With every word valid and no hit, sweeps without slip start
G + 6 cycles apart, G = ceil(L/N), and slip pulses come G + S + 8 cycles
apart.

In lock the first locked word is the valid word after the last verify word.
Every valid word from it on is compared and added to the counters: 64 to bits
compared, its bit errors to bit errors, and one to errored words when it has
any. An errored word issues an errored-word event. Valid words are counted in
consecutive windows of ``loss window`` words from the first locked word, and
the error count restarts with each window. The word that takes the window's
bit errors above the ``loss threshold`` is counted, issues its event with
code 2 instead of 0, and takes the lane to hunt. For such a word in cycle
c, the words of cycles c + 1 to c + 6 are discarded, and the next R is the
first valid word on ``rx_data`` in cycle c + 7 (the cycle before its event)
or later. Words in flight are likewise
discarded when run or enable falls. ``sync`` is 1 from the cycle
of the lock event up to the cycle before the code 2 event, and falls also when
the lane leaves lock for idle or disabled.

The search takes at most G = ceil(L/N) cycles for a sweep plus the verify
time of each hit tried. With N = 16 a full sweep of a 65,536-bit pattern
takes 4,096 cycles, and a match at its last offset has its candidate loaded
4,101 cycles after R was taken.

Latencies
~~~~~~~~~

Cycles are counted from the cycle c in which a word is on ``rx_data`` (and on
``lane<n>_rx_data``, which is wired straight to the lane).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Cycle
   * - the word's event on ``event_valid``, with ``trigger``
     - c + 8
   * - ``sync`` rise with the lock event of the last verify word
     - c + 8
   * - ``lane<n>_slip`` with the slip event
     - the cycle of the event
   * - ``trigger[n]`` at the top
     - c + 9
   * - the word in the counters
     - included in a snapshot whose ``snapshot`` cycle is c + 8 or later
   * - the event's log timestamp
     - the timestamp of cycle c + 8
   * - L_STATUS[2:0] after a verify passes or fails or lock is lost (a read
       returns the old state until then)
     - c + 8, with the word's event

A snapshot with SNAP_TIME s therefore holds exactly the lock words that were
on ``rx_data`` in cycles with timestamps up to s - 8.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

The three counters are 48 bits wide and wrap modulo 2\ :sup:`48`. When
``snapshot`` is high, the capture registers take the counters' values of that
cycle at the next edge, so an increment made at that edge is not included.
A lane bus read sampled at the same edge returns the capture register's old
value. The capture registers change only on ``snapshot`` and at reset.
L_CONTROL[2] clears the counters but not the capture registers, and a
snapshot in the same cycle captures the values before the clear. A word whose
increment falls on the edge of a clear is not counted.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Code
     - Event
     - ``event_position``
     - ``event_errors``
   * - 0
     - errored word in lock
     - offset of the word
     - bit errors of the word, 1 to 64
   * - 1
     - lock
     - offset of the first locked word
     - bit errors in verify, clamped to 127
   * - 2
     - errored word with loss of lock
     - offset of the word
     - bit errors of the word
   * - 3
     - slip
     - 0
     - 0

An event is presented for one cycle with ``event_valid``. ``trigger`` pulses
in the same cycle when bit 4 + code of L_CONTROL is set, so a trigger on every
errored word needs bits 4 and 6. The slip event and the ``slip`` pulse fall in
the same cycle, and so do the lock event and the rise of ``sync``. The latency
from a word at ``rx_data`` to its event is given under Latencies.

Losses of lock
~~~~~~~~~~~~~~

L_LOSSES counts the lane's passages from lock to hunt on the loss threshold.
Each passage presents an event of code 2 in the next cycle, and the count
increments at the edge that ends that cycle, whether or not the top's event
queue takes the event. A run that falls, or an ``enable`` at 0, takes the
lane out of lock with no event, so neither is counted. L_LOSSES is not part
of a snapshot and is read live through the lane's window.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Loss and a clear in one cycle
     - After a clear (L_CONTROL[2], or run rising), L_LOSSES holds exactly
       the losses that leave lock after the clear's edge. A loss that leaves
       lock at that edge is not counted, as a word counted at the edge of a
       clear is not.
   * - Loss with the queue full
     - Counted. The event is dropped and counted in LOG_LOST of the lane.
   * - Run falling in lock
     - The lane goes to idle with no event, and nothing is counted. A loss
       decided in the last cycle with run at 1 is presented and counted.
   * - Disable in lock
     - A word compared in the cycle with ``enable`` at 0 gives no event and
       no count. An event presented in that cycle is counted at the edge at
       which the lane enters disabled. The count is kept while the lane's
       clock is stopped, and a read through the top's window returns 0 until
       the lane is enabled again.
   * - Snapshot and a loss
     - The snapshot bank and the capture registers are unchanged. L_LOSSES
       is read live, before or after the snapshot.
   * - Read in the cycle of a count
     - The read returns the count before the increment.
   * - Loss at 65,535
     - Not counted. The count stays at 65,535 until a clear or reset.

History flags
~~~~~~~~~~~~~

L_STATUS[9] and [10] tell the host that the lane has seen an errored word or
a loss of lock since the host last cleared them, without a snapshot. Bit 9 is
set at the edge that ends a cycle in which the lane presents an event of code
0 or 2, and bit 10 at the edge that ends a cycle in which it presents an
event of code 2, so bit 10 is set by each passage that L_LOSSES counts. Both
are set whether or not the top's event queue takes the event, and whatever
the trigger mask. Events of code 1 and 3, and bit errors in hunt or verify,
set neither. A write of 1 to a bit clears it at the edge at which the lane
takes the write, a write of 0 leaves it, and reset clears both. The flags
run on the lane's clock, and a read of L_STATUS loads bits 9 and 10 of the
read data with the flags' next state.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Set and clear in one cycle
     - The set wins: an event presented in the cycle in which the lane takes
       the write leaves the bit at 1.
   * - Read in the cycle of a set
     - Bits 9 and 10 read as they stand after the edge at which the lane
       takes the read, so an event presented in that cycle is seen by the
       read. The other bits of L_STATUS read as before that edge.
   * - Clear of one bit
     - Writing 1 to bit 9 alone leaves bit 10, and the reverse. Bit 8 is
       cleared by its own write of 1 in the same way.
   * - Counter clear, run and snapshot
     - L_CONTROL[2], run rising or falling and a snapshot leave both bits
       as they are.
   * - Disable and enable
     - The bits hold while the lane's clock is stopped. Reads through the
       top's window return 0 and writes are dropped by the master, as for
       every lane register, and the bits read as they were once the lane is
       enabled again. An event presented in the cycle in which the lane
       enters disabled sets its bits.
   * - Memory BIST
     - The lane presents no event, so the bits hold.

Pattern storage
---------------

With W = ceil(L/64), pattern word k holds pattern bits 64k to 64k+63, bit 0
first. Even words are in bank E at address k/2 and odd words in bank O at
address (k-1)/2. Bits of word W-1 at or above L mod 64 (when that is not 0)
hold the pattern's first bits, so word W-1 bit j is pattern bit
(64(W-1) + j) mod L. The head register holds word 0. The wrap register holds
the 64 bits that follow word W-1 in the repeated pattern, pattern bits
(64W + j) mod L for j = 0 to 63.

Half-word h of L_PDATA is bits 32(h mod 2) to 32(h mod 2) + 31 of word
k = h/2 (rounded down), written with the bank's bit mask so that the other
half is kept. A host can load a lane directly in idle: write L_LENGTH, write
L_PADDR 0, write the halves of words 0 to W-1 in order through L_PDATA with
word W-1 padded as above, write the head and wrap registers, and write
L_COMMIT.

Pattern load
~~~~~~~~~~~~

The loader writes one pattern to several lanes at once.

1. Write LOAD_LANES with the target lanes.
2. Write LOAD_LENGTH with L. A length outside 512 to 65,536 starts no load,
   ends an active one and sets LOAD_STATUS[1]. Otherwise the loader skips every target lane that is
   disabled or not idle (setting STICKY[4+n]), writes L_LENGTH and L_PADDR 0 to
   the others, sets LOAD_STATUS[0] and is acknowledged.
3. Write ceil(L/32) LOAD_DATA words. Word j holds pattern bits 32j to 32j+31,
   bit 0 first. Bits at or above L in the last word are ignored. The halves
   of words 0 to W-2 are written to every remaining target before the write
   is acknowledged. The halves of word W-1 are kept.
4. The last LOAD_DATA write is acknowledged only after the loader has written
   the head register, the padded word W-1, the wrap register and L_COMMIT to
   every remaining target. LOAD_STATUS[0] then falls.

A LOAD_LENGTH write is acknowledged after L_LENGTH and L_PADDR are written to
every target that is not skipped.

The host then reads L_STATUS[4] of each lane to see that its pattern is valid.
A new LOAD_LENGTH write during a load abandons it and starts the new one. A
LOAD_DATA write without an active load is acknowledged and ignored. BIST
entry ends an active load. A lane that leaves idle during a load rejects the
rest (L_STATUS[8]) and does not become valid. A lane that a loader write
finds disabled is skipped from then on (STICKY[4+n]). A lane disabled and
enabled again between two loader writes is loaded. A completed load leaves
L_PADDR at 2W, modulo 2,048.

Error-event log
---------------

Entry formats
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Entry
     - Bits
     - Field
   * - event
     - [63]
     - 0
   * -
     - [62:61]
     - lane
   * -
     - [60:59]
     - event code
   * -
     - [58:43]
     - position
   * -
     - [42:36]
     - errors
   * -
     - [35:0]
     - timestamp bits 35:0
   * - time
     - [63]
     - 1
   * -
     - [62:48]
     - 0
   * -
     - [47:0]
     - full timestamp

An event's timestamp is the timestamp of the cycle in which the lane presents
it on ``event_valid``. A time entry carries the full timestamp of the event
entry that follows it. Each bank starts with a time entry, and a time entry is
written before every event whose timestamp bits 47:36 differ from those of
the bank's last time entry. The full timestamp of an event entry is therefore
bits 47:36 of the nearest time entry before it in the same bank with its own
bits 35:0. A time entry is written only together with its event, so an event
that needs one is written only where two entries are free. Otherwise the
bank counts as full.

Banks and reading
~~~~~~~~~~~~~~~~~

Events of each lane pass through a four-entry queue, and a round-robin arbiter
writes one entry a cycle into the active bank. Events of one lane keep their
order. The order between lanes is the arbiter's, and the host must not rely
on it. An event that finds its lane's queue full is dropped and counted in
that lane's LOG_LOST. Events and triggers of a lane whose gate is closed are
masked.

After reset, bank 0 is active and bank 1 is released. The banks swap when the
active bank is full or a swap has been requested, and only while the other
bank is released. At a swap the active bank goes to the host with its entry
count, LOG_INDEX is set to 0, and the released bank becomes active and empty.
A swap request stays pending (LOG_STATUS[26]) until the swap. A swap requested
with the active bank empty gives the host a bank with no entries. Writing
LOG_CONTROL[0] releases the host bank, and with [0] and [1] in one write the
release comes first. While the active bank is full and the other is not
released, the writer waits and the queues fill.

The host reads the entry at LOG_INDEX through LOG_DATA_LO and then
LOG_DATA_HI, which advances the index. Reads at an index at or above the host
bank's entry count, or while the host owns no bank, return 0. Once
LOG_STATUS[10] reads 1, the host bank and its entry count stay fixed until the
host releases it. The entry counts include time entries. Every event that a
lane presents while its gate is open is either written to the active bank or
counted in LOG_LOST. Entries discarded at BIST entry are counted in LOG_LOST
as well.

Memory BIST
-----------

The memory BIST tests all ten SRAMs in parallel through their BIST ports. The
chip raises ``mbist_en`` and waits for ``mbist_done``.

1. ``mbist_en`` is synchronized into ``clk_core``. Entry waits for the
   register transfer that the core is performing, including a snapshot copy or
   a LOAD_DATA write, to finish.
2. The host's log reads are then held. Both banks' entry counts and ownership
   return to their state after reset, every event entry in either bank and
   every queued event is added to its lane's LOG_LOST, and LOG_STATUS[27] is
   set. An active pattern load ends.
3. Every lane is taken through the disable handshake, with its clock kept
   running, and CONTROL is cleared. The BIST fail bits are cleared.
4. ``mbist_enable`` rises with no access in the cycle before and after it.
   Each lane clears its pattern valid. The march runs March C-, up(w0),
   up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), on 512 addresses
   with solid backgrounds, which is 5,120 operations.
5. ``mbist_enable`` falls with idle cycles around it, ``mbist_done`` rises,
   and ``mbist_fail`` is the OR of the ten fail bits.

From the cycle in which ``mbist_en`` rises to the first cycle with
``mbist_done`` high takes 5,152 ``clk_core`` cycles (42.9 us at 120 MHz,
38.6 us at 133 MHz), one more where its synchronizer takes a third edge, when
no transfer or snapshot copy is in flight. MBIST_STATUS[0] is 1 from the end of step 3
until step 5, and LOG_LOST includes the discarded entries from the time it
reads 1.
``mbist_done`` and ``mbist_fail`` fall within four ``clk_core`` cycles after
``mbist_en`` falls. The fail bits in MBIST_STATUS are cleared at entry and
loaded at the end of the march, and then stay until the next BIST. If
``mbist_en`` falls before ``mbist_enable`` has risen, the controller returns
to idle at once. If it falls during the march, the march stops, the collars
are released the same way, the fail bits take what was found, and
``mbist_done`` does not rise. While
BIST mode lasts (until the synchronized ``mbist_en`` falls), CONTROL reads 0
and ignores writes, lane window accesses complete as accesses to disabled
lanes, a load skips every lane, a snapshot returns zeros with its timestamp,
LOG_DATA reads return 0 and LOG_CONTROL writes are ignored. Afterwards every
lane is disabled and its pattern must be loaded again.

The lane collar drives ``A_BIST_EN`` from ``mbist_enable``,
``A_BIST_MEN`` from ``mbist_req``, ``A_BIST_WEN`` from ``mbist_write``,
``A_BIST_REN`` from its inverse, ``A_BIST_ADDR`` from ``mbist_addr``, the 64
data bits from ``mbist_data`` and the bit mask all ones. The controller keeps
``mbist_req`` low in the cycle before and after each change of
``mbist_enable``. A read's data is compared against 64 copies of the
``mbist_data`` of that read, and a mismatch sets the bank's ``mbist_fail`` bit
until ``mbist_clear``. The collar registers its inputs once, so the SRAM sees
an operation one cycle after the controller presents it, and a read is checked
three cycles after the SRAM samples it. ``mbist_clear`` wins over a check at
the same edge. While ``mbist_enable`` is 1 the lane holds pattern valid and
both ``A_MEN`` at 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Snapshot during a counter read
     - The host reads the snapshot bank, which changes only during a snapshot
       command. The register port runs one transfer at a time, so a command
       cannot fall inside a read, and a low and high word read between two
       commands belong to one snapshot. At lane level a bus read sampled at
       the snapshot's edge returns the old capture value.
   * - Counting during the snapshot copy
     - The copy reads the capture registers, so words counted after the
       snapshot edge are not in it. The snapshot holds exactly the valid words
       whose counter update came before the edge at which the lanes sampled
       ``snapshot``.
   * - Disable just after a snapshot
     - The COMMAND write is acknowledged only after every enabled lane's
       counters are in the snapshot bank, so a later CONTROL write cannot
       replace them with zeros.
   * - Pattern write during hunt, verify or lock
     - Acknowledged, dropped, and L_STATUS[8] set. The bank keeps the pattern
       being compared. The loader likewise skips such a lane at LOAD_LENGTH.
   * - Two lanes' events in one cycle
     - Both are queued. They are logged in the arbiter's order, each with its
       own timestamp. Order between lanes is free, order within a lane is
       kept.
   * - Event with the queue full
     - Dropped and counted in LOG_LOST of its lane.
   * - Event needing a time entry
     - The time entry and the event are written in consecutive entries of
       the same bank.
   * - Log swap during a host read
     - A swap only gives a bank to a host that owns none. The bank that the
       host owns and its count do not change until the host releases it, so
       a read never sees a swap. A read while the host owns no bank returns
       0.
   * - Release and swap request in one write
     - Release first, then the swap as soon as it is allowed.
   * - Swap request in the cycle of a swap
     - Satisfied by that swap, not left pending.
   * - LOG_INDEX write in the cycle of a swap
     - The swap sets the index to 0 and the write is lost. The host owns no
       bank at that moment, so the write has no use.
   * - Access to a disabled lane
     - Completed by the master in three cycles. A read returns 0, a write is
       dropped, and STICKY[n] (host) or STICKY[4+n] (loader) is set. The
       lane's clock and SRAMs stay off.
   * - Lane enable or disable written
     - The CONTROL write is acknowledged when each lane has reached the
       written state, so the next access sees it.
   * - Access during a reset
     - See Accesses during and after a reset.
   * - BIST entry during traffic
     - Waits for the transfer in flight. Locked lanes are disabled through the
       handshake, so no bank access meets the change of ``A_BIST_EN``.
       Patterns become invalid.
   * - BIST entry during log reads
     - The read in flight finishes. Ownership and counts are reset, discarded
       event entries are added to LOG_LOST, and later reads return 0 until the
       host is given a new bank.
   * - Timestamp set while events are logged
     - Events presented before the TIME_LO write carry the old count, later
       ones the new. A jump in bits 47:36 brings a time entry before the next
       event of each bank.
   * - LOG_LOST write and a drop in one cycle
     - The write clears first, then the drop counts.
   * - Sticky bit set and clear in one cycle
     - The set wins (STICKY, L_STATUS[10:8], LOG_STATUS[27]).

Long-pattern configuration
--------------------------

Release 4.0 adds a second memory configuration of the same design for longer
user patterns. Its top is the module ``bungay_ed_128k`` and its lane the
hardened partition ``ed_lane_128k``, placed four times as ``u_lane0`` to
``u_lane3``. Each lane's two pattern banks hold 1,024 words of 64 bits
instead of 512, so a lane holds patterns of 512 to 131,072 bits. The log
banks keep 512 entries. Everything in this document holds for the
long-pattern configuration as it stands, except for the fields and figures
given in this section. The configuration has the 120 MHz grade only.

Ports and registers
~~~~~~~~~~~~~~~~~~~

Ports of ``bungay_ed_128k`` are those of ``bungay_ed``, by name, width,
edge and timing. The lane's ports are those of ``ed_lane`` except for two
widths. The fields that carry a length, a word address or a position in the
pattern gain the bits that the longer patterns need.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port or field
     - Release 3.0
     - Long-pattern configuration
   * - largest pattern length
     - 65,536
     - 131,072
   * - ``event_position`` (lane port)
     - [15:0]
     - [16:0]
   * - ``mbist_addr`` (lane port)
     - [8:0]
     - [9:0]
   * - L_LENGTH
     - [16:0], legal lengths 512 to 65,536
     - [17:0], legal lengths 512 to 131,072
   * - L_PADDR
     - [10:0], 2W modulo 2,048 after a load
     - [11:0], 2W modulo 4,096 after a load
   * - L_PDATA
     - h advances modulo 2,048
     - h advances modulo 4,096
   * - LOAD_LENGTH
     - [16:0], a load for 512 to 65,536
     - [17:0], a load for 512 to 131,072
   * - LOAD_STATUS[31:16]
     - up to 2,048 data words
     - up to 4,096 data words
   * - CONFIG (0x0020)
     - outside the map, reads 0
     - RO, [17:0] the largest pattern length, 131,072 (0x20000)
   * - event entry
     - see Entry formats
     - see Event entry of the long-pattern configuration

Software tells the two configurations apart by CONFIG. A read of 0 is
release 3.0, whose largest length is 65,536, and any other value is the
largest pattern length of the configuration. Writes to CONFIG are ignored.

A length is the value of its field, and bits written above the field are
ignored, as everywhere in the register map (0x40200 written to L_LENGTH
reads 512). A length outside 512 to 131,072 (511 and 131,073 among them) is
illegal in this configuration. A LOAD_LENGTH write with such a length starts no load and
sets LOAD_STATUS[1], and L_COMMIT with an illegal L_LENGTH leaves the pattern
invalid, as in release 3.0. A 131,072-bit pattern is 2,048 words, 1,024 in
each bank, and its load takes 4,096 LOAD_DATA writes.

Compare and search
~~~~~~~~~~~~~~~~~~

The bit pointer advances 64 bits a valid cycle modulo L over 17 bits, and
wraps at L for every legal length, 131,072 included. The lane keeps 16 match
units, so a full sweep of a 131,072-bit pattern takes G = 131,072/16 = 8,192
cycles, twice release 3.0's 4,096 for 65,536 bits. A match at the last
offset of a 131,072-bit pattern has its candidate loaded 8,197 cycles after R
was taken, against 6 cycles for a match at offset 0, and with every word
valid and no hit, sweeps without slip start 8,198 cycles apart (G + 6). A
hit still reaches its first verify compare within 7 cycles, and every
latency under Latencies is unchanged.

Event entry of the long-pattern configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 64-bit event entry has no spare bit in release 3.0, so the 17-bit position
takes bit 35 from the entry's timestamp.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Entry
     - Bits
     - Field
   * - event
     - [63]
     - 0
   * -
     - [62:61]
     - lane
   * -
     - [60:59]
     - event code
   * -
     - [58:42]
     - position
   * -
     - [41:35]
     - errors
   * -
     - [34:0]
     - timestamp bits 34:0
   * - time
     - [63]
     - 1
   * -
     - [62:48]
     - 0
   * -
     - [47:0]
     - full timestamp

Each bank starts with a time entry, and a time entry is written before every
event whose timestamp bits 47:35 differ from those of the bank's last time
entry. The full timestamp of an event entry is bits 47:35 of the nearest time
entry before it in the same bank with its own bits 34:0. Time entries
therefore come at least once every 2\ :sup:`35` cycles of logging (286 s at
120 MHz) instead of every 2\ :sup:`36`. A timestamp set through TIME_LO and
TIME_HI that changes bits 47:35 brings a time entry before the next event of
each bank, where release 3.0 looks at bits 47:36. The two-entries-free rule, the queues,
the banks and reading are those of release 3.0.

Memory BIST of the long-pattern configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The march is release 3.0's March C- on 1,024 addresses, which is 10,240
operations. The eight pattern banks take every address. The two log banks
take addresses 0 to 511 only: at addresses 512 to 1,023 neither log bank is
accessed or checked. From the cycle in which ``mbist_en`` rises to the
first cycle with ``mbist_done`` high takes 10,272 ``clk_core`` cycles
(85.6 us at 120 MHz), one more where its synchronizer takes a third edge,
when no transfer or snapshot copy is in flight. The sequence, the fail bits, MBIST_STATUS and the collar's
timing are those of release 3.0.

Speed grade
~~~~~~~~~~~

The long-pattern configuration is sold in the 120 MHz grade alone, with
``clk_core`` at 8.333 ns and every budget of that grade. The 1024x64 SRAM's
read from clock to ``A_DOUT`` takes 7.27 to 7.44 ns at the slow corner,
against 6.42 to 6.59 ns for the 512x64, and at 7.5 ns it exceeds the period
less the clock uncertainty. There is no 133 MHz part of this configuration.
