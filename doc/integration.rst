Bungay-ED integration notes
===========================

Bungay-ED is delivered as one hard block, ``bungay_ed``, with its four lanes
(``ed_lane``) placed inside it as ``u_lane0`` to ``u_lane3`` along the south
edge. The chip connects the four lanes of the SiGe front end along the
block's south edge, and the register port, the triggers and the test pins
along its north edge. The ports, their behaviour and the registers are
specified in the Bungay-ED interface document, and the design in the
Bungay-ED specification.

These notes describe release 3.1. Release 3.0 has the function of release
2.1 on a new base layout of both levels, with coarse clock gates that stop
the top's idle units and lower its idle power; the chip took it in place of
release 2.1 with new base-layer masks and new views, and with no change to
its ports, pins, outline, supply taps or scan ports. Release 3.1 mends two
faults of the top's register port (BIST entry against a request that the
core has just taken, and REG_STATUS read right after ``rst_reg_n``) and lays
the top out again. The chip takes it in place of release 3.0 with the top's
new masks and views; the lane's layout and views are release 3.0's. Run r35
signs release 3.1 off at both grades. These notes give the limits and the
checks that hold each figure of the layout; the figures themselves are in
that run's record. Releases 1.0 to 3.0 are rebuilt from their release
commits (see Earlier releases).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0 against release 2.1
   * - function, ports and registers
     - Unchanged. Every cycle at the ports, in the registers and in the log
       is that of release 2.1. The history flags L_STATUS[10:9] are
       ordinary registers of the lane, so every bit of ``lreg_rdata``
       leaves its register again.
   * - base layers
     - New. Both levels are laid out afresh at 7.5 ns, and one layout of
       each serves both grades.
   * - outline, pins, SRAM places, supply taps, scan ports
     - Those of release 2.1, held item by item by ``make
       pin-views-check`` (see Outline and pins).
   * - clock tree
     - Eight coarse gates on a root buffer of their own beside the
       ``clk_core`` pin (see Clocks). The arrivals are those of the new
       layout, so the chip times the block with release 3.0's views.
   * - idle power
     - The top's event log, snapshot unit, loader, memory BIST controller
       and lane bus masters stop while they are idle (see Power and static
       drop).
   * - scan
     - Chains stitched anew on the same 20 ports, with the lengths of the
       new layout. Capture is timed (see Scan).
   * - spare cells
     - Placed afresh on the new layout, none used.
   * - hand-off
     - The views once, and the constraints and reports of each grade, as in
       release 2.1.

Speed grades
------------

The same layout is sold in two speed grades. Each level's one final layout
is signed off in both, against the limits of each grade.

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
   * - every ``set_max_delay`` (crossings, ``rst_core_n``, ``rst_reg_n``,
       ``mbist_en``)
     - 8.0 ns
     - 7.0 ns
   * - sign-off configurations
     - ``ed_lane``, ``bungay_ed``
     - ``ed_lane_133``, ``bungay_ed_133``
   * - limits
     - the requirements'
     - the 133 MHz grade's

``clk_reg`` (20 ns), scan shift (40 ns), hold uncertainty (50 ps), the
corners, OCV, the port budgets outside the block, the drop limits and the
die areas are the same in both grades. The figures that follow from the
period or from the crossing bound are given below for each grade, as the
specification's section Timing budgets and the interface document's section
Clocks and resets derive them.

The constraints of each level, ``sdc/bungay_ed.sdc`` and ``sdc/ed_lane.sdc``,
take the grade (120 or 133) from the mode variable ``grade`` of the sign-off
configuration, else from the environment variable ``SDC_GRADE``, else 120.
The layout flow runs them at grade 133.

The testbench at 133 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The log test checks the gap between two snapshots against brackets from the
testbench's own count of ``clk_core`` cycles at each register request and
``reg_ack``, which hold at any ratio of the two clocks (the specification's
section The snapshot gap). A fixed bound of 2,500 cycles, which the same
function misses at 7.5 ns, was replaced in release 2.0 (design review,
finding R15).

Outline and pins
----------------

The block is 3,600.96 x 1,440.18 um (2.500:1, 5.186 mm\ :sup:`2`) and uses
the layers up to TopMetal2. Every signal pin is a 0.2 x 0.8 um Metal4
rectangle at the die edge, at y = 0 to 0.8 um on the south edge and
y = 1,439.38 to 1,440.18 um on the north edge.

The outline, the places of the lanes and the log banks, and every pin of the
block, supply taps included, are those of release 1.1, kept through release
2.1. Two checks hold them and fail on any difference. The floorplan check
compares each of the block's 432 pins with a table written from release
1.1's final DEF (``scripts/bungay_ed_pins.txt``, made by
``scripts/pin_table.py``). ``make pin-views-check`` compares both outlines,
every pin of both levels, the places of the lanes and the ten SRAMs, and
the TopMetal2 taps with a table written from release 2.1's views
(``scripts/pin_views_2_1.txt``, made by ``scripts/pin_views.py``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_lane0`` to ``u_lane3``
     - x = 39.36, 926.88, 1,814.40, 2,701.92, y = 52.92
     - 859.68 x 1,072.26, 27.84 um apart
   * - log banks ``u_log_bank0``, ``u_log_bank1``
     - x = 76.80 and 2,739.36, y = 1,207.26
     - 784.48 x 191.34, pins facing south

Pin positions are centres from the block's origin. Each lane's front-end
pins lie on the south edge directly below the matching pins of that lane.
The bit numbers rise from west to east with the pins about 11 um apart,
with a gap of 66.24 um between bits 31 and 32 that holds ``rx_valid``,
``sync`` and ``slip``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 28 36

   * - Lane
     - Lane outline x (um)
     - ``lane<n>_rx_data[0]`` to ``[63]`` x (um)
     - ``lane<n>_rx_valid``, ``_sync``, ``_slip`` x (um)
   * - 0
     - 39.36 to 899.04
     - 87.84 to 851.04
     - 463.20, 469.44, 475.20
   * - 1
     - 926.88 to 1,786.56
     - 975.36 to 1,738.56
     - 1,350.72, 1,356.96, 1,362.72
   * - 2
     - 1,814.40 to 2,674.08
     - 1,862.88 to 2,626.08
     - 2,238.24, 2,244.48, 2,250.24
   * - 3
     - 2,701.92 to 3,561.60
     - 2,750.40 to 3,513.60
     - 3,125.76, 3,132.00, 3,137.76

The north pins lie between the two log banks, from west to east as below.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Group
     - Pins
     - x (um)
   * - scan, lanes 0 and 1
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 875.04 to 1,095.36
   * - triggers, lanes 0 and 1
     - ``trigger[0]``, ``trigger[1]``
     - 1,110.24, 1,125.12
   * - test and memory BIST
     - ``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - 1,139.52 to 1,198.56
   * - scan, top ``clk_core`` chains
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - 1,212.96 to 1,286.40
   * - register read data
     - ``reg_rdata[0]`` to ``[31]``, then ``reg_ack``
     - 1,301.28 to 1,771.20
   * - clocks and resets
     - ``rst_core_n``, ``clk_core``, ``clk_reg``, ``rst_reg_n``
     - 1,785.60, 1,800.48, 1,811.04, 1,821.60
   * - scan, top ``clk_reg`` chain
     - ``scan_in[19]``, ``scan_out[19]``
     - 1,832.16, 1,842.72
   * - register request
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[31]``,
       ``reg_wdata[0]`` to ``[31]``
     - 1,852.80 to 2,536.32
   * - triggers, lanes 2 and 3
     - ``trigger[2]``, ``trigger[3]``
     - 2,546.88, 2,557.44
   * - scan, lanes 2 and 3
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - 2,567.52 to 2,725.44

The lane's abstract places its pins as below, in the lane's own coordinates.
They are on Metal4 and of the same size as the block's. Its supply pins are
TopMetal1 straps 2.2 um wide across the lane's height, 11 for each rail at a
pitch of 75.6 um, the first VSS strap at x = 38.76 um and the first VDD strap
at x = 76.56 um.

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - Lane pins
     - Edge
     - x in the lane (um)
   * - ``rx_data[0]`` to ``[63]``
     - south
     - 48.48 to 811.68
   * - ``rx_valid``, ``sync``, ``slip``
     - south
     - 423.84, 430.08, 435.84
   * - ``lreg_req``, ``lreg_write``, ``lreg_addr``, ``lreg_wdata``
     - north
     - 2.40 to 45.60
   * - ``event_position``, ``event_errors``, ``event_code``
     - north
     - 301.92 to 411.84
   * - ``snapshot``, ``disabled``, ``enable``, ``clk``, ``rst_n``,
       ``event_valid``, ``trigger``
     - north
     - 416.16 to 443.52
   * - BIST port (``mbist_*``)
     - north
     - 448.32 to 516.48
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - 521.28 to 562.08
   * - ``lreg_rdata``, ``lreg_ack``
     - north
     - 826.56 to 857.28

Supply
------

The block's supply pins are six TopMetal2 taps for each rail on its ring,
each 20 x 10 um, three on the south edge and three on the north edge at one
sixth, one half and five sixths of the die width. They are the only sources of
the block's static IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Rail
     - Edge
     - Centre y (um)
     - Centre x (um)
   * - VDD
     - south
     - 16.58
     - 600.16, 1,800.48, 3,000.80
   * - VSS
     - south
     - 32.58
     - 600.16, 1,800.48, 3,000.80
   * - VSS
     - north
     - 1,407.60
     - 600.16, 1,800.48, 3,000.80
   * - VDD
     - north
     - 1,423.60
     - 600.16, 1,800.48, 3,000.80

The chip grid must connect to every one of the twelve taps. The block's static
drop from the taps to its cells is budgeted at 1.6% of 1.2 V (19.2 mV) at
full load, 1.1% in the top and 0.5% in each lane, which is 2% at 1.25 times
full load. Each grade is held to this budget at its own full-load power. The
drop of the chip grid up to the taps is not part of that budget and must be
held by the chip. Chip straps beside the block's ring keep the kit's TM2.bR
spacing, 5 um from any TopMetal2 line wider than 5 um that runs parallel for
more than 50 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Clock
     - 120 MHz part
     - 133 MHz part
     - Requirement
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - 133 MHz (7.5 ns)
     - The front end's word clock.
   * - ``clk_reg``
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
     - Asynchronous to ``clk_core``, any phase.
   * - both, in shift
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - With ``test_mode`` and ``scan_en`` high.

Both clocks must run during every reset and from then on. The block stops
the clocks of disabled lanes itself. ``clk_core`` enters at the middle of the
north edge and ``clk_reg`` beside it.

``clk_core`` drives the top's registers, the two log banks, one clock gate
for each lane, and eight coarse gates that stop the top's event log,
snapshot unit, loader, memory BIST controller and four lane bus masters
while they are idle (see the specification, section Release 3.0: idle-power
recovery). The coarse gates hang on a root buffer of their own beside the
``clk_core`` pin, so the tree reaches them early and the registers behind
them are clocked with the rest of the top's registers. Each lane builds its
own tree from its ``clk`` pin. The port budgets count from the mean clock
arrival at the top's own registers, so the lanes' registers are balanced to
that mean in three steps.

1. The tree builder balances the lanes' clock pins against the top's
   registers with each lane's insertion delay, which the lane's slow view
   carries as clock tree path arcs.
2. The clock tree stage then reads the arrivals on a global route, with
   sign-off's cut resistances and capacitance scale. A lane's registers
   arrive at its ``clk`` pin's arrival plus the lane's own tree, midway
   between the view's minimum and maximum clock tree paths. Buffers
   (``sg13g2_buf_4``) are added ahead of a lane's clock gate while its
   registers lead the mean of the top's own registers by more than 0.15 ns,
   which is a lead of 0.1 ns with 0.05 ns of tolerance. Once repair has run
   and the cells are legal, the stage routes the top globally again and
   mends each lane outside that window by one buffer more or less, or its
   last buffer in another size (``sg13g2_buf_1``, ``_2``, ``_4``, ``_8``),
   in up to 12 rounds, until every lane holds or has no nearer state. The
   top's clock trunks run on Metal4 and above, with a tree cell at least
   every 400 um.
3. The repair on the routed layout reads the routed wires in the same way
   and trims a lane that leads by more than 0.15 ns with the buffer size
   that brings it nearest the target.

The routed trim only delays a lane, so a lane that routing leaves later than
its window keeps its arrival. The lead stays inside sign-off's port-skew
rule (see Port timing). The routed repair may also put up to six buffers
ahead of the clock pin of a log bank's capture gate, where the bank's read
into its capture registers has less than 0.05 ns of setup slack at the slow
corner. The capture is then later, and the path from the capture registers
to the register file takes the difference.

Flat timing of the top with its lanes (``make flat-timing``, and with
``GRADE=133`` at 7.5 ns) gives the arrivals across the hierarchy. Clock
arrivals do not depend on the grade.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers rather than from the clock pin. The
budgets are those of the specification's section Timing budgets, set in
``sdc/bungay_ed.sdc`` and in the port entries of the sign-off configurations
of each grade and their limits. The minimum delays are 0 ns, so the chip may
change an input from the reference arrival on.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 20 20

   * - Ports
     - Clock
     - Outside the block, max
     - Left inside, 120 MHz
     - Left inside, 133 MHz
   * - ``lane<n>_rx_data``, ``lane<n>_rx_valid``
     - ``clk_core``
     - 5.4 ns input delay
     - 8.333 - 5.4 - 0.25 = 2.68 ns
     - 7.5 - 5.4 - 0.225 = 1.875 ns
   * - ``lane<n>_sync``, ``lane<n>_slip``
     - ``clk_core``
     - 5.4 ns output delay
     - 2.68 ns
     - 1.875 ns
   * - ``trigger[3:0]``
     - ``clk_core``
     - 3.3 ns output delay
     - 8.333 - 3.3 - 0.25 = 4.78 ns
     - 7.5 - 3.3 - 0.225 = 3.975 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 9 ns input delay
     - 20 - 9 - 0.6 = 10.4 ns
     - 10.4 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 9 ns output delay
     - 10.4 ns
     - 10.4 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``mbist_done``,
       ``mbist_fail``
     - ``clk_core``
     - a quarter of the period, 2.08 ns and 1.875 ns (10 ns in shift)
     - 8.333 - 2.08 - 0.25 = 6.0 ns
     - 7.5 - 1.875 - 0.225 = 5.4 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - a quarter of the period, 5 ns (10 ns in shift)
     - 20 - 5 - 0.6 = 14.4 ns
     - 14.4 ns
   * - ``rst_core_n``, ``rst_reg_n``, ``mbist_en``
     - none
     - asynchronous
     - 8 ns to their synchronizers
     - 7 ns to their synchronizers
   * - ``test_mode``, ``scan_en``
     - none
     - held static in each mode
     -
     -

Sign-off drives every input from ``sg13g2_buf_4`` and loads every output with
10 fF. In shift the functional ports keep their functional budgets. The
front-end budgets leave 2.68 ns inside at 120 MHz and 1.875 ns at 133 MHz for
the pin, the top's port buffer, the wire up to the lane and the lane's path
to a register at its pin. The front end's retiming flops must meet the 5.4 ns
on their side, in both directions and in both grades. The chip's paths
between the north pins and the host must fit in 9 ns, and those from
``trigger[3:0]`` to their destinations in 3.3 ns.

Every port register of the block is held to the mean clock arrival by
sign-off's port-skew rule, 0.5 ns in both grades, at the lane's and the
top's own sign-off.

Sign-off timing
---------------

Setup is signed off at the slow corner and hold at the slow and fast
corners, with 5% OCV, in every mode. Each level's worst slack must be at
least 0 at its sign-off, and so must that of the top with its lanes in flat
timing. Release 3.0's target is that no level's worst slack at either grade
falls more than 0.05 ns below release 2.1's (run r28), which gives the
floors below. No project check holds these floors. They are read from the
sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack at least (ns)
     - setup, 120 MHz
     - setup, 133 MHz
     - hold, both grades
   * - ``ed_lane``
     - +0.916
     - +0.108
     - +0.060
   * - ``bungay_ed``
     - +0.840
     - +0.032
     - +0.001

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Reset
     - Minimum low time, 120 MHz
     - Minimum low time, 133 MHz
     - Notes
   * - ``rst_core_n``
     - 6 cycles of ``clk_core`` (50 ns, 7.24 ns to spare)
     - 6 cycles of ``clk_core`` (45 ns, 2.57 ns to spare)
     - Asynchronous assertion. Release may be asynchronous, the block
       synchronizes it. The core leaves reset two or three ``clk_core``
       cycles after the pin rises.
   * - ``rst_reg_n``
     - 4 cycles of ``clk_reg`` (80 ns)
     - 4 cycles of ``clk_reg`` (80 ns)
     - As above, on ``clk_reg``.

The resets are independent. Either may be asserted alone at any time, and the
interface document gives the outcome of each, also for a transfer in flight.
The minimum of ``rst_core_n`` follows from the register-port handshake, the
crossing bound of each grade and the reset tree's delay to the core's
acknowledgement on the final layout (3.43 ns, run r35), as the interface
document's section Clocks and resets derives it. A shorter ``rst_core_n`` can let a register write that
the host has already seen completed be performed a second time after the
reset.

Reset and power-up sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low, start both clocks,
   and hold both resets low for at least their minimum times after the
   clocks are stable.
2. Release the resets, in either order.
3. Poll REG_STATUS until bit 0 (core ready) reads 1. Requests to any other
   address made before then are held until the core is ready, so polling is
   a convenience, not a requirement.
4. Read ID (0x42454431) to check the connection.

Configuration sequence
~~~~~~~~~~~~~~~~~~~~~~

1. Write CONTROL with the lanes to enable. The write completes when those
   lanes are idle.
2. For each lane, write L_SEARCH, L_LOSS and L_SLIP through the lane's window
   if the reset values do not suit, and L_CONTROL's slip enable and trigger
   mask.
3. Write LOAD_LANES with the lanes that share a pattern, LOAD_LENGTH with its
   length, and the pattern through LOAD_DATA, 32 bits a write. Check
   L_STATUS[4] (pattern valid) of each lane, and STICKY for skipped lanes.
4. Set run in each lane's L_CONTROL. The lane hunts and raises
   ``lane<n>_sync`` when it locks.
5. Take counter snapshots with COMMAND and read them from the snapshot bank.
   Read the log bank by bank, releasing each bank when it has been read, and
   read LOG_LOST.

To change a pattern, clear run, load the new pattern and set run again. Disable
unused lanes, which stops their clocks and keeps their SRAMs off.

Front end
---------

Each lane's ``rx_data`` and ``rx_valid`` are registered right beside the
lane's south pins, and ``sync`` and ``slip`` leave from registers there.
``rx_data[0]`` is the earliest bit of a word. A cycle with ``rx_valid`` low
carries no word and may occur at any time.

A ``slip`` pulse asks the front end to shift its word boundary by one bit.
The lane discards the words presented in the cycle of the pulse and in the S
cycles after it, where S is the lane's slip wait (L_SLIP), and then takes its
next search word. The front end must therefore apply the slip to every word
that it presents from S + 1 cycles after the pulse cycle on. If its response
is slower, L_SLIP must be raised before slip enable is set. A lane issues a
slip only after a full sweep of its pattern without lock, so slips come at
least ceil(L/16) + S + 8 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slip wait
     - 120 MHz
     - 133 MHz
   * - after reset, 32 cycles
     - 267 ns
     - 240 ns
   * - at most, 255 cycles
     - 2.1 us
     - 1.9 us

Memory BIST
-----------

The memory BIST tests the eight pattern banks and the two log banks in
parallel with March C-. ``mbist_done`` is first high 5,152 ``clk_core``
cycles after the cycle in which ``mbist_en`` rises (42.9 us at 120 MHz,
38.6 us at 133 MHz), one more where its synchronizer takes a third edge, when
no transfer or snapshot copy is in flight, as the interface document's
section Memory BIST states. The simulation of the final netlists at each grade runs it, and once
with a stuck-at cell in each of the ten SRAMs in turn, which must end
after the same count with ``mbist_fail`` high and that SRAM's fail bit set.

1. With both clocks running and both resets released, raise ``mbist_en``.
   It may rise during traffic and log reads. The block finishes the register
   transfer in flight, disables every lane and clears the log, counting
   every event entry of both banks, read or not, as lost.
2. Wait for ``mbist_done``. ``mbist_fail`` is then valid, and MBIST_STATUS
   names the failing SRAMs.
3. Lower ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall.
4. Enable the lanes again and load their patterns, which BIST has destroyed.

Scan
----

In shift mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
high and both resets held high. ``test_mode`` opens every clock gate, the
coarse gates included, and bypasses the reset synchronizers. No chain mixes
clock domains, so none has a lockup latch.

Each of the lanes' 16 chains has a segment of the top's own ``clk_core``
flops ahead of it. ``scan_in[4n+k]`` enters the segment nearest lane n,
whose last flop drives the lane's ``scan_in[k]``, and the lane's
``scan_out[k]`` drives ``scan_out[4n+k]``. The top's other ``clk_core`` flops
form chains 16 to 18, and its ``clk_reg`` flops chain 19. The segments are
sized from the lane chains, so that the 19 ``clk_core`` chains come near
their mean, and the floorplan check holds each within 10% of it. Spare
flip-flops stay off the chains.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops
   * - lane n, chain k (n, k = 0 to 3)
     - 4n+k
     - ``clk_core``
     - a segment of the top's flops near lane n, then the lane's chain k
   * - top
     - 16, 17, 18
     - ``clk_core``
     - the top's other ``clk_core`` flops
   * - top
     - 19
     - ``clk_reg``
     - the top's ``clk_reg`` flops

The chain lengths are those of release 3.1's final netlists, and scan
patterns made for one release do not apply to another. The scan shift
simulation of the final netlists, at each grade, traces the chains and
shifts a pattern through all 20 of them.

Capture runs with ``test_mode`` high, ``scan_en`` low and both resets held
high, and each capture edge comes at least one shift period (40 ns) after the
last shift edge. The test program pulses one of ``clk_core`` and ``clk_reg``
in each capture, so a pattern set has ``clk_core`` captures and ``clk_reg``
captures, and a path between the two domains only carries a value shifted in.
Pulsing both clocks in one capture is not allowed. On release 2.1's netlists
(run r28) the ``clk_reg`` tree reaches its flops about 2.2 ns earlier than the
``clk_core`` tree, so the register port's held address and data then miss hold
into the bridge by up to 1.649 ns at the slow corner and 0.735 ns at the fast
corner. ``scan_en`` is timed only as a static pin, so it changes at least one
shift period before the next clock edge. In capture every data port,
``mbist_en`` included, has a quarter of the period outside the block (10 ns).
``make capture-timing`` times capture flat on the final netlists, setup at the
slow corner and hold at both. On release 2.1's netlists (run r28) its worst
slacks are +25.523 ns (setup), +0.232 ns (hold, slow corner) and +0.052 ns
(hold, fast corner).

Spare cells
-----------

Each lane and the top's strip hold spare cells for metal-only ECOs, so that a
later change of function can be made on the metal layers alone, over this
base layout. The spares are named with the prefix ``spare_``:
``spare_<group>_<cell>_<index>`` for the cells (for example
``spare_4_nand2_1_0``) and ``spare_<group>_high_<index>`` and
``spare_<group>_low_<index>`` for their tie nets, inside ``u_lane0`` to
``u_lane3`` for the lanes' spares. They are placed by
``flow/common/spares.tcl`` with the spare settings of each level's
``settings.tcl``, and held to their targets by ``scripts/check_spares.tcl``
(``make final-spares-check-ed_lane`` and ``make
final-spares-check-bungay_ed``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Cells of a group
     - ``ed_lane``
     - ``bungay_ed``
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with reset)
     - 1
     - 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 1 each
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - 1 each
   * - tie cells, ``sg13g2_tiehi`` and ``sg13g2_tielo``
     - 1 and 3
     - 1 and 2

A flip-flop's reset is tied high and its other inputs low, every gate's
inputs are tied low, and every output is open. The gates, the tie cells and
the tie nets are dont_touch, so that repair leaves them as they are. The
flip-flops are not, because the tree builder stops at a dont_touch sink. Their
clock pins are on the level's core clock (``clk`` in the lane, ``clk_core`` in
the top), so each spare flip-flop is a leaf of the clock tree and an ECO
that uses it needs no new clock wire.

The groups are placed after the last global placement and legalized with the
other cells. They stand on a lattice over the rows where cells can stand
(outside the SRAMs, their halos and every placement blockage), with the
fewest lattice cells that keep every point of those rows within 140 um of a
group. Each lattice cell that has rows gets a group at the point of its rows
nearest their centroid, a few rounds of averaging even out the spacing, and a
point still out of reach gets a group of its own. A group is packed into
lines of at most 24 um, one to a row near its place, before legalization.
The spare check holds every sampled point of the rows within 160 um of a
complete group, and the spares at 0.8% to 1.5% of the level's other cells.
Release 3.0 places the spares afresh on its new layout and uses none of
them.

The top's spares serve its strip alone. The top's port buffers under the
lanes and the channels stand on soft blockages and have no group of their
own.

The spares are cells of the layout, the final netlist and the GDS, and
sign-off takes them as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Spare cells
   * - equivalence, structure
     - Compared and checked with the rest of the final netlist. Both
       checks passed with the spares in a trial sign-off of the layouts.
   * - LVS
     - Cells of the layout and of the netlist alike.
   * - cell counts
     - Sign-off's ``size`` check counts the synthesized netlist, which has
       no spares, so the synthesized cell counts leave them out.
   * - utilization
     - Counted. The floorplan check's bands, 49 to 51% in the lane and 53 to
       55% in the top, are held with the spares in.

Timing views and modes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib`` and ``LEVEL_fast.lib`` for
       slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, for both levels
       and both grades
   * - LEF
     - each level's abstract with its pins, the top's up to TopMetal2
   * - SDC
     - ``LEVEL_GRADE_MODE.sdc`` for the grades 120 and 133 and the modes
       ``func``, ``mbist`` and ``shift``, for example
       ``bungay_ed_133_func.sdc``

Each Liberty view is written from the final database in a session of its own,
because with several corners loaded every model takes the slow corner's
delays. The final stage extracts the parasitics with sign-off's cut
resistances, and each view reads them with their capacitance scaled for its
corner as sign-off scales it, 1.12 times at slow_1p08V_125C, 1.0 at
typ_1p20V_25C and 0.88 at fast_1p32V_m40C. The top's view of each corner
times the lanes with the lane's view of the same corner. The handed-over
parasitics are
the unscaled extraction, so a chip timer applies the same scale at each
corner. The kit has no SRAM view at -40 C, so the fast corner uses the SRAM's
view at 1.32 V and -55 C.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Held pins
   * - ``func``
     - ``test_mode``, ``scan_en`` and ``mbist_en`` at 0
   * - ``mbist``
     - ``mbist_en`` at 1, ``test_mode`` and ``scan_en`` at 0
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1, both resets at 1, every clock at
       40 ns

The constraints are ``sdc/bungay_ed.sdc`` and ``sdc/ed_lane.sdc``, one file
for each level, with the mode chosen by the variable ``sdc_mode`` and the
grade as described under Speed grades. ``make handoff`` reads each one in
each grade and mode on the level's final netlist and parasitics with the slow
Liberty and writes it out as plain SDC. The port budgets there name the
register whose clock arrival is nearest the mean, so a chip timer counts
them from the same point as the block's sign-off.

Power and static drop
---------------------

Power is taken at the typical corner with the activity of the testbench's
power workloads, each over the window that the testbench reports at the
grade's clock. Full load is all four lanes hunting in random data while the
host reads the log. The activity comes from a simulation without cell delays,
so glitch power is left out. The SRAMs' power comes from their typical Liberty
view alone, so every power and drop figure is an estimate. The full-load power
is that of the top's sign-off run, which counts each lane at the power of the
lane's own run, and the drop is the sum of both levels' drops on each rail.

Each grade takes its full-load power, the two power ratios of the
specification's section Power and the static drop at 1.25 times full load at
its own clock, and is held to the same limits. The ratios are at most 15% and
35%, and the drop at most 2% of 1.2 V on each rail. The power summary also
holds release 3.0's targets against release 2.1's standard-cell power, which
the same section gives for each workload and grade.

``make power`` breaks each grade's power down by hierarchy for the three
power workloads, and the hand-off carries those reports with the drop of
each level and rail and a drop map of each level.

Hand-off
--------

Each level is built by its own make targets, the lane first, since the top
reads the lane's views. One layout of each level serves both grades, and the
project's checks of the final layouts run at each grade with ``GRADE=120``
(the default) or ``GRADE=133``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Does
   * - ``make ed_lane-final``, ``make bungay_ed-final``
     - ``build/LEVEL/final.def``, ``final.odb``, the netlist ``final.v``
       without fill, the parasitics ``final.spef`` and their copies scaled
       for each corner
   * - ``make ed_lane-gds``, ``make bungay_ed-gds``
     - ``build/LEVEL/final.gds``, the top with the lane's layout in its four
       places
   * - ``make ed_lane-views``, ``make bungay_ed-views``
     - ``build/LEVEL/views/LEVEL.lef`` and the three Liberty views
   * - ``make signoff``
     - both levels built to GDS, the sign-off command on ``ed_lane``,
       ``bungay_ed``, ``ed_lane_133`` and ``bungay_ed_133``
       (``build/signoff/NAME``), and every project check at both grades
   * - ``make flat-timing``, ``make power``, ``make sim-checks``
     - flat timing of the top with its lanes, power by hierarchy of the three
       power workloads, and the memory BIST, scan shift and reset
       simulations of the final netlists, into ``build/flat_timing``,
       ``build/power`` and ``build/checks``, and with ``GRADE=133`` at
       7.5 ns into ``build/flat_timing_133``, ``build/power_133`` and
       ``build/checks_133``
   * - ``make final-floorplan-check-LEVEL``,
       ``make final-spares-check-LEVEL``
     - the floorplan and scan targets of the final layout, the top's pins
       against release 1.1 among them, and the spare cells' targets
   * - ``make pin-views-check``, ``make pin-views-fault``
     - both levels' pins, outlines, SRAM places and taps against release
       2.1's views, and its fault cases; ``make pin-views-check-handoff``
       checks the views in ``build/handoff`` in the same way
   * - ``make capture-timing``, ``make capture-timing-fault``
     - scan capture timed flat on the final netlists (see Scan), and its
       fault cases: a 4 ns period, both clocks in one capture and
       ``scan_en`` left free
   * - ``make four-state``, ``make four-state-faults``
     - every run of the testbench on the RTL in the four-state simulator at
       the grade's period, and its fault cases: the reset of ``mbist_fail``
       left out, and release 3.0's harness of the ``search`` run, taken
       back out of the testbench, which fails at 8.333 ns
   * - ``make gate-proof``, ``make gate-proof-fault``
     - the proofs of the coarse gates' enables, and the same proofs with each
       listed term of an enable removed, which must fail, at the widths of
       both configurations (``GATE_PROOF_CONFIGS`` names one)
   * - ``make bank-depth``, ``make bank-depth-fault``, ``make bank-depth-128k``
     - the model and testbench with ``tests/cases/bank_depth.patch`` on a
       copy: every locked run on release 3.0's RTL at the grade's period in
       both simulators, the new tests, every run on the long-pattern RTL
       in both simulators, and the lane's bench check of ``ed_lane_128k``
       with the patch's lane section; its fault cases; and the long-pattern
       runs in the sign-off simulator alone, for CI
   * - ``make bank-timing``, ``make bank-timing-fault``
     - the long-pattern lane's bank reads with their designed early clock,
       and the bank inputs' setup and hold at both corners; the fault case
       takes the skew buffers out
   * - ``make floorplan-128k-fault``
     - the long-pattern levels' own floorplan items (die areas, pin order
       along each edge, log-bank corners, taps, lane grid), each failed on a
       changed copy
   * - ``make gate-tests``, ``make gate-tests-mutants``, ``make gate-tests-fault``
     - directed runs of the coarse gates' tails on the RTL, the hand mutants
       of the gates' logic that the locked tests leave, run against them,
       and a mutant that must be caught
   * - ``make power-breakdown``, ``make power-breakdown-faults``
     - each power run by level, unit and part, and its fault cases
   * - ``make losses-proof``, ``make losses-proof-fault``
     - the proof of L_LOSSES (saturation at 65,535, count, hold, clears and
       read at 0x060), and the same proof on a counter that wraps, which must
       fail
   * - ``make handoff``
     - ``build/handoff``, release 3.1, as below

``make handoff`` gathers the views of both levels of release 3.1, once for
both grades, with the reports of each grade that ``make signoff`` writes.
It runs none of the reports, and fails where one is missing or was made from
other files than the views that it hands over.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Contents
   * - ``LEVEL/``
     - GDS (the top with its four lanes merged), LEF, Liberty of each corner,
       netlist and parasitics of each level, and its SDC of each grade and
       mode
   * - ``120/``, ``133/``
     - the reports of that grade, in the folders below
   * - ``GRADE/power/``
     - power by hierarchy of the workloads ``workload``,
       ``power_all_disabled`` and ``power_one_lane``, and their summary
   * - ``GRADE/signoff/``
     - each level's sign-off report and its summary, of ``ed_lane`` and
       ``bungay_ed`` in ``120/`` and of ``ed_lane_133`` and
       ``bungay_ed_133`` in ``133/``
   * - ``GRADE/ir/``
     - static drop of each rail at full and 1.25 times full load, and a drop
       map of each level
   * - ``GRADE/sim/``
     - the memory BIST, scan shift and reset simulations of the final
       netlists, with their logs and summaries
   * - ``manifest.txt``
     - each file's source and checksum

Earlier releases
----------------

The current sources build release 3.1 alone. Each earlier release is built
again from a fresh clone of its release commit into an empty build folder,
with ``make signoff`` and then ``make handoff`` in that clone. Its documents
at that commit give its figures.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Release
     - Commit
     - Run
     - What its ``make signoff`` and ``make handoff`` do
   * - 1.0
     - b44b3ea
     - r14
     - Both levels built, signed off as ``ed_lane`` and ``bungay_ed`` with
       the project's checks, and handed over.
   * - 1.1
     - fe74535
     - r16
     - Release 1.0 built with its ECO, all four configurations
       (``ed_lane``, ``bungay_ed``, ``ed_lane_eco``, ``bungay_ed_eco``)
       signed off with the project's checks of each release, and release
       1.1 handed over.
   * - 2.0
     - 50ba055
     - r24
     - Both levels built, signed off as ``ed_lane``, ``bungay_ed``,
       ``ed_lane_133`` and ``bungay_ed_133`` with the project's checks at
       both grades, and handed over. The release runs (``signoff run
       signoff/NAME.toml --release``) follow on the same four, lanes first.
   * - 2.1
     - 7374d18
     - r28
     - Release 2.0 built with its metal-only ECO, all eight configurations
       (release 2.0's four and ``ed_lane_eco``, ``bungay_ed_eco``,
       ``ed_lane_133_eco``, ``bungay_ed_133_eco``) signed off, the
       project's checks run on release 2.1 at both grades, and release 2.1
       handed over. The release runs follow on the four ECO configurations,
       lanes first.
   * - 3.0
     - c581e33
     - r30
     - Both levels built, signed off as ``ed_lane``, ``bungay_ed``,
       ``ed_lane_133`` and ``bungay_ed_133`` with the project's checks at
       both grades, and handed over. The release runs follow on the same
       four, lanes first.

Release 2.1 built the history flags from 22 spare cells of each lane in
metal alone, on release 2.0's base layers. The following held for it and do
not apply to release 3.0:

- ``lreg_rdata[10:9]`` passed two or three gates after their registers,
  since the flags' read was captured beside the read-data register and ORed
  after it.
- The status select that the flags tapped had reached the kit's fanout
  limit of 8 loads.
- The unused spares reached the lane's north-east corner from about 270 um.
- No clock wire moved, but the new wires' coupling left the flat arrivals
  at 2,496 of the 3,188 port registers equal to release 2.0's and the rest
  up to 7 ps off at the slow corner (run r26).
- The paths through its ECO cells had +0.167 ns of setup slack at 7.5 ns and
  +0.975 ns at 8.333 ns in the flow's own timing, against release 2.0's
  worst lane slack of +0.157 and +0.965 ns.

The top views of releases 1.0 and 2.0 at the typical and fast corners timed
the lanes with the lane's slow view, because the top's settings read that
view whenever one corner is loaded. Their fast views therefore overstate the
lanes' delays and can hide a hold miss at the chip. The top views of
releases 1.1, 2.1, 3.0 and 3.1 take the lane's view of their own corner.

Open items
----------

These stand at release 3.1.

- The tests of release 3.1's two mends, ``bist_entry_take`` and
  ``reg_reset_status``, are a patch of the locked testbench
  (``tests/cases/top_port_faults.patch``) that the lock has not taken.
  ``make top-port-faults`` runs them on a copy in both simulators, and each
  fails on the RTL without its mend (run r35).
- The BIST-entry fault shows no symptom at the ports: on the unmended RTL the
  read's data, the write's effect and STICKY match an allowed outcome. Its
  test rests on the RTL's ``enable_steady`` assertion, and in the four-state
  simulator also on a probe of the take cycle. The sign-off simulator stops
  at the first failing assertion, so there only the read's trial shows.
- The sign-off simulator was seen to end an ``@(event)`` wait at once on a
  trigger from earlier in a run. The locked ``reset_*`` tests wait on such an
  event; whether their resets are then timed from the fork rather than from
  the request's rise has not been examined.

- In the top's draw of run r35, ``u_reg_port.u_ready_valid.stage1`` stuck
  at 1 survives the locked bench (96.67% of all mutants), which never reads
  REG_STATUS right after a reset of the ``clk_reg`` side alone. The patch's
  ``reg_reset_status`` fails on it in both simulators
  (``make top-port-faults-mutant``).
- Mutants that the testbench leaves alive, the same at both grades in run
  r30 as in release 2.1 (run r28). In the lane, four control mutants cannot be told apart at the block's ports
  (arguments and lockstep runs in run r23): ``~flush`` stuck at 1 in the
  search's ``valid_s4`` (the group that survives a flush shows
  ``search_valid`` three cycles after the lane leaves hunt, which returns
  eight cycles after at the earliest), ``~flush_compare`` stuck at 1 in the
  pointer's ``compare_s2`` (the surviving word reaches stage 6 before verify
  or lock can return), ``mbist_enable`` inverted in the BIST's operation gate
  (the top changes the collar's inputs only in its march state, when the gate
  is open either way) and ``flush_search`` stuck at 0 (a new hunt needs
  another register transfer; at the lane's own ports it shows with lane-bus
  writes three edges apart, which the top never issues). In the top, the
  loader's ``!issue`` stuck at 1 in ``step_done`` only acknowledges a
  LOAD_LENGTH or LOAD_DATA write to no accepted lane 2 to 8 cycles sooner,
  which the interface document leaves free; and lane 2's word 3 enable of the
  snapshot bank stuck at 1 shows only after 2^32 bit errors, beyond the
  testbench, so the sign-off command counts it as a survivor while the proof
  of the snapshot bank fails on it (``make snapshot-proof-fault``). The scores
  were above the bars.
- The history test's own mutants: in release 2.1 it killed 15 of 16 hand
  mutants of the flags' logic. The one left decodes L_STATUS without
  ignoring address bits 1 and 0, which the top's master never sets, so it
  is equivalent at the block's ports. The hand mutants have not been run on
  release 3.0's RTL.
- Hand mutants of the coarse gates' logic that no test catches (run r30):
  eight enables stuck at 1, which only clock a unit every cycle; eight reset
  terms removed, which matter only for a reset without a falling edge from
  random values; four terms that other terms always cover; and the log's
  ``dropped``, ``swap_pending`` and ``active_end`` terms, which never hold
  the log's gate open alone by a reading of the RTL, not by proof. Each
  listed term's removal fails the gate proofs.
- The timing floors of section Sign-off timing are read from the sign-off
  reports; no project check holds them. The smallest margin of run r35 is
  the spread of the top's ``clk_core`` port registers around their mean
  clock arrival, 0.479 ns of 0.5 ns (0.252 ns in run r30), set by the log
  bank 0 capture registers, whose gate the ECO stage delayed by five
  buffers so that the bank's read meets them at 7.5 ns. The top's
  utilization is 54.9% in its band of 53 to 55%, and its setup at 7.5 ns
  +0.111 ns.
- The 27 spare flops of the top are on the ungated ``clk_core`` tree and
  are its largest idle load (0.637 mW at 120 MHz with the lanes disabled,
  run r35).
- The top's DRC runs the kit's main rules only; metal density is not
  checked (see Checks left to integration).
- Power and drop rest on the SRAM's typical Liberty and are estimates at the
  typical corner, without glitches.
- The testbench counts at most 878 losses in a lane, so bits 10 to 15 of
  L_LOSSES and its saturation are shown by the proof of the counter alone.

These stand for the long-pattern configuration of release 4.0, which has a
placed trial (run r32) and no layout, sign-off or hand-off yet.

- The model and testbench of the long-pattern configuration are the patch
  ``tests/cases/bank_depth.patch``, which the lock has not taken. Until it
  does, the configuration's sign-off cannot run its bench, and its design
  files give release 3.0's bench section. ``make bank-depth`` runs the
  patched bench on copies.
- On the long-pattern RTL the locked ``search`` run (seed 8) fails in the
  sign-off simulator, a fault of the harness. Its check of the relocks
  after random errored words reads the log after the model has taken back
  the default of 16 verify words, while those locks verified ten. The
  longer pattern draws other random errors than release 3.0's and meets the
  case. ``make bank-depth`` lists the run as a miss with that cause and
  fails on any other failure or on that run passing.
  ``tests/cases/search_verify_words.patch`` reads the log first, and with
  it the run passes in both configurations and both simulators.
- The RTL's bank-depth parameter changed the sign-off command's draw of
  mutants in the lane. In main, the floor of ``legal_length`` in the lane's
  registers stuck at 1 survives the locked bench in place of
  ``flush_search`` stuck at 0. A length below 512 is then committed through
  the lane's window. The depth patch's ``long_patterns`` test fails on that
  mutant (``L_LENGTH 511 is not committed``, shown on a copy), so it goes
  once the lock takes the patch.
- The placed trial's top routed at 54.9% against its band's 55% ceiling,
  having grown by 1.213 from its scan netlist against release 3.0's 1.18.
  The layout is to take the measured growth into the outline. The BIST
  data into lane 3 had +0.002 ns of setup at the tree stage.
- The BIST's cycle count is checked with no register transfer in flight.

Checks left to integration
--------------------------

The following were not run on the block, or were run only in part, and must
be run on the chip.

- The kit's extra DRC rules on the top. The top's DRC runs the main rules
  only, because the extra rules had not finished after two hours (run r06).
  The lane runs both sets in ``make signoff``; the release run runs the
  main rules alone at both levels, each having over 10,000 cells (run r24).
- Metal density, on the filled chip. Neither level is filled with metal or
  checked for density, and the SRAMs are checked as black boxes.
- Antennas at chip level. The block's antenna check covers its own wires,
  and the chip's wires to the block's pins add their own area.
- The chip grid's drop up to the taps, and TM2.bR between the chip's straps
  and the block's ring.
- Power at corners other than typical, and glitch power. The SRAM power rests
  on its typical view only, so every power and drop figure is an estimate.
- Four lanes comparing at once. A comparing lane draws about 0.5 mW more than
  a hunting one at 120 MHz (run r13), so that case is about 2 mW above full
  load as the specification defines it.
- Chip-level timing of the front end's retiming flops and of the host against
  the budgets of the grade that the chip uses.
- L_LOSSES counts from 0 to 65,535. The testbench reaches at most 878
  losses in a lane (800 to 878 in its full-log test), so bits 10 to 15 and
  the saturation are shown by the proof of the counter alone
  (``make losses-proof``), not by a simulation.
