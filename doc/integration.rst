Bungay-ED integration notes
===========================

Bungay-ED is delivered as one hard block, ``bungay_ed``, with its four lanes
(``ed_lane``) placed inside it as ``u_lane0`` to ``u_lane3`` along the south
edge. The chip connects the four lanes of the SiGe front end along the
block's south edge, and the register port, the triggers and the test pins
along its north edge. The ports, their behaviour and the registers are
specified in the Bungay-ED interface document. Layout figures below are those
of the final layouts of run r12, which release 1.0 (run r14, commit b44b3ea)
rebuilt from a fresh clone with the same checksums.

These notes hand over release 1.1. It adds one register to each lane,
L_LOSSES, the count of the lane's losses of lock, by an ECO on the routed
lane of release 1.0 (run r15): 142 cells are added to each lane, no released
cell is moved or removed, and the lane's outline, pins and supply are those
of release 1.0. The top's layout is that of release 1.0 in full, so its
outline, pins, taps and port buffers are unchanged, and only the lane's
layout, netlist and views change under it. Where a figure below changed
with the ECO, it is given for release 1.1 and names its run.

Outline and pins
----------------

The block is 3,600.96 x 1,440.18 um (2.500:1, 5.186 mm\ :sup:`2`) and uses
the layers up to TopMetal2. Every signal pin is a 0.2 x 0.8 um Metal4
rectangle at the die edge, at y = 0 to 0.8 um on the south edge and
y = 1,439.38 to 1,440.18 um on the north edge.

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
full load. The drop of the chip grid up to the taps is not part of that
budget and must be held by the chip. Chip straps beside the block's ring keep
the kit's TM2.bR spacing, 5 um from any TopMetal2 line wider than 5 um that
runs parallel for more than 50 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Requirement
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - The front end's word clock.
   * - ``clk_reg``
     - 50 MHz (20 ns), any phase
     - Asynchronous to ``clk_core``.
   * - both, in shift
     - 25 MHz (40 ns)
     - With ``test_mode`` and ``scan_en`` high.

Both clocks must run during every reset and from then on. The block stops
the clocks of disabled lanes itself. ``clk_core`` enters at the middle of the
north edge and ``clk_reg`` beside it.

``clk_core`` drives the top's registers, the two log banks and one clock gate
for each lane. Each lane builds its own tree from its ``clk`` pin. Buffers
ahead of each lane's clock gate, added on the routed top, bring the lanes'
registers to within 0.25 ns of the mean arrival at the top's own registers,
from which the port budgets count. The mean arrivals below are those that the
sign-off of each level measures on the final layouts of release 1.1 (run
r16), midway between early and late arrival with 5% OCV; they are those of
run r12 to within 0.01 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Mean arrival of the rising edge
     - slow_1p08V_125C (ns)
     - typ_1p20V_25C (ns)
     - fast_1p32V_m40C (ns)
   * - ``clk_core`` at the top's registers
     - 2.82
     - 1.76
     - 1.16
   * - ``clk_reg`` at the top's registers
     - 0.63
     - 0.39
     - 0.25
   * - a lane's ``clk`` pin to the lane's registers
     - 1.30
     - 0.81
     - 0.52

Flat timing of the top with its lanes of release 1.1 (``make flat-timing
ECO=1``, run r16) gives the arrivals across the hierarchy. The lane's views
carry its insertion delay as clock tree path arcs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Arrival of ``clk_core``, flat
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - mean at the top's own 3,299 registers
     - 2.817
     - 1.164
   * - at the lanes' ``clk`` pins
     - 1.589 to 1.647
     - 0.641 to 0.674
   * - mean at each lane's 2,193 registers
     - 2.665 to 2.726
     - 1.083 to 1.118
   * - mean at all 12,071 registers
     - 2.725
     - 1.118
   * - worst port register against the top's own mean
     - 0.197
     - 0.115

A lane's registers therefore clock about 2.4 to 2.7 ns after the
``clk_core`` pin at the slow corner, near the top's mean.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers rather than from the clock pin. The
budgets are those of the specification's Timing budgets section, set in
``sdc/bungay_ed.sdc`` and in the port entries of the sign-off configuration
``signoff/bungay_ed.toml`` and its limits. The minimum delays are 0 ns, so
the chip may change an input from the reference arrival on.

.. list-table::
   :header-rows: 1
   :widths: 36 12 24 28

   * - Ports
     - Clock
     - Outside the block, max
     - Left inside at setup
   * - ``lane<n>_rx_data``, ``lane<n>_rx_valid``
     - ``clk_core``
     - 5.4 ns input delay
     - 8.333 - 5.4 - 0.25 = 2.68 ns
   * - ``lane<n>_sync``, ``lane<n>_slip``
     - ``clk_core``
     - 5.4 ns output delay
     - 2.68 ns
   * - ``trigger[3:0]``
     - ``clk_core``
     - 3.3 ns output delay
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 9 ns input delay
     - 20 - 9 - 0.6 = 10.4 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 9 ns output delay
     - 10.4 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``mbist_done``,
       ``mbist_fail``
     - ``clk_core``
     - a quarter of the period, 2.08 ns (10 ns in shift)
     -
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - a quarter of the period, 5 ns (10 ns in shift)
     -
   * - ``rst_core_n``, ``rst_reg_n``, ``mbist_en``
     - none
     - asynchronous
     - 8 ns to their synchronizers
   * - ``test_mode``, ``scan_en``
     - none
     - held static in each mode
     -

Sign-off drives every input from ``sg13g2_buf_4`` and loads every output with
10 fF. In shift the functional ports keep their functional budgets. The
front-end budgets leave 2.68 ns inside for the pin, the top's port buffer,
the wire up to the lane and the lane's path to a register at its pin. The
front end's retiming flops must meet the 5.4 ns on their side, in both
directions. The chip's paths between the north pins and the host must fit in
9 ns, and those from ``trigger[3:0]`` to their destinations in 3.3 ns.

At the top's sign-off of release 1.1 (run r16), as at that of run r12,
every port meets its budget in every mode and corner. The worst slack at an output is +0.88 ns for setup
(``lane1_sync``, slow corner) and +0.19 ns for hold (``reg_ack``, fast
corner). The top's port registers lie within 0.048 ns of the mean arrival of
``clk_core`` and within 0.022 ns of that of ``clk_reg``, and the lane's
within 0.104 ns of the lane's mean at the lane's sign-off (0.092 ns in
release 1.0). In flat timing the worst path across a lane's edge is a
lane's ``event_valid`` into the top's event queue, +0.272 ns at the slow
corner, against +0.329 ns in release 1.0, since the ECO's tap buffer on
``event_valid`` inside the lane loads that register's output.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Notes
   * - ``rst_core_n``
     - 6 cycles of ``clk_core`` (50 ns)
     - Asynchronous assertion. Release may be asynchronous, the block
       synchronizes it. The core leaves reset two or three ``clk_core``
       cycles after the pin rises.
   * - ``rst_reg_n``
     - 4 cycles of ``clk_reg`` (80 ns)
     - As above, on ``clk_reg``.

The resets are independent. Either may be asserted alone at any time, and the
interface document gives the outcome of each, also for a transfer in flight.
A shorter ``rst_core_n`` can let a register write that the host has already
seen completed be performed a second time after the reset.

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
cycles after it, where S is the lane's slip wait (L_SLIP, 32 cycles or 267 ns
after reset, at most 255 cycles or 2.1 us), and then takes its next search
word. The front end must therefore apply the slip to every word that it
presents from S + 1 cycles after the pulse cycle on. If its response is
slower, L_SLIP must be raised before slip enable is set. A lane issues a slip
only after a full sweep of its pattern without lock, so slips come at least
ceil(L/16) + S + 8 cycles apart.

Memory BIST
-----------

The memory BIST tests the eight pattern banks and the two log banks in
parallel with March C-. In the simulation of the final netlists of release
1.1 (run r16), as of run r12, ``mbist_done`` rises 5,152 ``clk_core`` cycles (42.9 us) after ``mbist_en``,
with no transfer or snapshot copy in flight.

1. With both clocks running and both resets released, raise ``mbist_en``.
   It may rise during traffic and log reads. The block finishes the register
   transfer in flight, disables every lane and clears the log, counting its
   unread event entries as lost.
2. Wait for ``mbist_done``. ``mbist_fail`` is then valid, and MBIST_STATUS
   names the failing SRAMs.
3. Lower ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall.
4. Enable the lanes again and load their patterns, which BIST has destroyed.

The same simulation with a stuck-at-1 cell in each of the ten SRAMs in turn
ends after the same count with ``mbist_fail`` high and that SRAM's fail bit
set.

Scan
----

In shift mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
high and both resets held high. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers. No chain mixes clock domains, so none has a
lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 34 24 18 24

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
     - Length (flops)
   * - lane n, first three chains
     - 4n to 4n+2
     - ``clk_core``
     - 544 each
   * - lane n, fourth chain
     - 4n+3
     - ``clk_core``
     - 561 (544 in release 1.0)
   * - top
     - 16, 17, 18
     - ``clk_core``
     - 1,099, 1,102, 1,098
   * - top
     - 19
     - ``clk_reg``
     - 93

The lengths are those of the floorplan check on the final layouts of
release 1.1 (run r16), 12,164 flops in all. The ECO's 17 new flip-flops of
each lane lie in its fourth chain, ahead of the flop nearest to the lane's
read data. A full load still takes 1,102 shift cycles, 44.1 us at 25 MHz,
since the top's longest chain is longer than any lane chain. The scan shift
simulation of the final netlists of release 1.1 passes a pattern through all
20 chains with these lengths.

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
   * - LEF
     - each level's abstract with its pins, the top's up to TopMetal2
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc`` and ``LEVEL_shift.sdc``

Each Liberty view is written from the final database and its parasitics in a
session of its own, because with several corners loaded every model takes the
slow corner's delays. In release 1.1 the top's view of each corner times the
lanes with the lane's view of the same corner. The kit has no SRAM view at
-40 C, so the fast corner uses the SRAM's view at 1.32 V and -55 C. Setup
is signed off at the slow corner with 5% OCV, and hold at the slow and fast
corners.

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
for each level with the mode chosen by the variable ``sdc_mode``. ``make
handoff`` reads each one in each mode on the level's final netlist and
parasitics with the slow Liberty and writes it out as plain SDC. The port
budgets there name the register whose clock arrival is nearest the mean, so
a chip timer counts them from the same point as the block's sign-off.

Power and static drop
---------------------

Power is taken at the typical corner with the activity of the testbench's
full-load workload (all four lanes hunting in random data while the host
reads the log) over its full-load window, 64,878 to 139,874 ns. The activity
comes from a simulation without cell delays, so glitch power is left out. The
SRAMs' power comes from their typical Liberty view alone, so every figure
below is an estimate.

The sign-off runs of release 1.1 (run r16) read the figures below. The top
counts each lane at the 13.93 mW of the lane's own run, and draws 4.11 mW of
its own, its log SRAMs included. Release 1.0 read 13.91 and 59.76 mW, and
the same drops to within 0.001 points.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``ed_lane``
     - ``bungay_ed``
   * - power at full load
     - 13.93 mW
     - 59.83 mW
   * - static drop, VDD
     - 0.097%, 1.16 mV (limit 0.5%)
     - 0.490%, 5.88 mV (limit 1.1%)
   * - static drop, VSS
     - 0.065%, 0.78 mV (limit 0.5%)
     - 0.459%, 5.50 mV (limit 1.1%)

The drops of the two levels add to 0.586% on VDD and 0.524% on VSS at full
load, which is 0.73% and 0.65% at 1.25 times full load, against 2%. The
top's largest drops of both rails lie on straps over lane 2.

``make power ECO=1`` breaks the power of release 1.1 down by hierarchy with
the same workload over 64,878 to 139,882 ns (run r16).

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 14 14

   * - Level
     - Standard cells (mW)
     - Clock tree (mW)
     - SRAMs (mW)
     - Total (mW)
   * - ``u_lane0``
     - 11.314
     - 2.352
     - 0.340
     - 14.005
   * - ``u_lane1``
     - 11.307
     - 2.352
     - 0.340
     - 13.998
   * - ``u_lane2``
     - 11.223
     - 2.338
     - 0.335
     - 13.897
   * - ``u_lane3``
     - 11.310
     - 2.352
     - 0.340
     - 14.001
   * - top's own
     - 1.807
     - 2.259
     - 0.094
     - 4.161
   * - total
     - 46.961
     - 11.652
     - 1.448
     - 60.062

With all lanes disabled, each lane draws 0.25 mW and the top's own logic
3.80 mW. In the one-lane workload the comparing lane draws 14.90 mW, of
which 4.26 mW is its SRAMs. Run r13 gives the same breakdown for release
1.0.

Hand-off
--------

Each level is built by its own make targets, the lane first, since the top
reads the lane's views. Release 1.0's levels are ``ed_lane`` and
``bungay_ed``. Release 1.1's are ``ed_lane_eco``, the ECO on the routed
lane, and ``bungay_ed_eco``, the released top with the ECO lane's views and
GDS under it; both keep their modules' names, ``ed_lane`` and
``bungay_ed``, in every view.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Writes
   * - ``make ed_lane-final``, ``make bungay_ed-final``
     - ``build/LEVEL/final.def``, ``final.odb``, the netlist ``final.v``
       without fill and the parasitics ``final.spef``
   * - ``make ed_lane-gds``, ``make bungay_ed-gds``
     - ``build/LEVEL/final.gds``, the top with the lane's layout in its four
       places
   * - ``make ed_lane-views``, ``make bungay_ed-views``
     - ``build/LEVEL/views/LEVEL.lef`` and the three Liberty views
   * - ``make eco-sources``, ``make ed_lane_eco-gds``, ``make bungay_ed_eco-gds``
     - release 1.1: the patched sources in ``build/eco/src``, the ECO on
       the lane's released final database (``build/ed_lane_eco``) and the
       top's GDS with the ECO lane (``build/bungay_ed_eco``)
   * - ``make signoff``
     - release 1.0 and release 1.1 rebuilt to GDS, the sign-off command on
       each of the four levels (``build/signoff/LEVEL``) and the project's
       own checks on each release
   * - ``make power``, ``make sim-checks``
     - power by hierarchy of the three power workloads (``build/power``), and
       the memory BIST, scan shift and reset simulations of the final
       netlists (``build/checks``); with ``ECO=1`` the same of release 1.1
       (``build/power_eco``, ``build/checks_eco``)
   * - ``make handoff``
     - ``build/handoff``, release 1.1, as below

``make handoff`` builds the views of both levels of release 1.1 and gathers
them with the reports on them, which ``make signoff`` and the checks with
``ECO=1`` write. It runs none of the reports, and fails where one is missing
or was made from other files than the views that it hands over.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Folder
     - Contents
   * - ``LEVEL/``
     - GDS (the top with its four lanes merged), LEF, Liberty of each corner,
       netlist, parasitics and the SDC of each mode, for each level
   * - ``power/``
     - power by hierarchy of the workloads ``workload``,
       ``power_all_disabled`` and ``power_one_lane``, and their summary
   * - ``signoff/``
     - each level's sign-off report and its summary
   * - ``ir/``
     - static drop of each rail at full and 1.25 times full load, and a drop
       map of each level
   * - ``sim/``
     - the memory BIST, scan shift and reset simulations of the final
       netlists, with their logs and summaries
   * - ``manifest.txt``
     - each file's source and checksum

Checks left to integration
--------------------------

The following were not run on the block, or were run only in part, and must
be run on the chip.

- The kit's extra DRC rules on the top. The top's DRC runs the main rules
  only, because the extra rules had not finished after two hours (run r06).
  The lane runs both sets.
- Metal density, on the filled chip. Neither level is filled with metal or
  checked for density, and the SRAMs are checked as black boxes.
- Antennas at chip level. The block is clean on its own, but the chip's wires
  to the block's pins add their own area.
- The chip grid's drop up to the taps, and TM2.bR between the chip's straps
  and the block's ring.
- Power at corners other than typical, and glitch power. The SRAM power rests
  on its typical view only, so every power and drop figure is an estimate.
- Four lanes comparing at once. A comparing lane draws about 0.5 mW more than
  a hunting one (run r13), so that case is about 2 mW above full load as the
  specification defines it.
- Scan capture. Only shift is a timed mode, and capture with ``test_mode``
  high and ``scan_en`` low is not timed.
- Chip-level timing of the front end's retiming flops and of the host against
  the budgets above.
- Release 1.0's top views at the typical and fast corners timed the lanes
  with the lane's slow view, because the top's layout settings read that
  view whenever one corner is loaded. Release 1.1's top views take the lane's
  view of their own corner, so only they should be used: release 1.0's fast
  view overstates the lanes' delays and can hide a hold miss at the chip.
- L_LOSSES counts from 0 to 65,535. The testbench reaches at most 878
  losses in a lane (800 to 878 in its full-log test), so bits 10 to 15 and
  the saturation are shown by the proof of the counter alone, not by a
  simulation.
