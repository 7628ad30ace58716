Bungay-ED integration notes
===========================

Bungay-ED is delivered as one hard block, ``bungay_ed``, with its four lanes
(``ed_lane``) already placed inside it. The chip connects the four lanes of
the SiGe front end along the block's south edge, and the register port, the
triggers and the test pins along its north edge. The ports, their timing and
the registers are specified in the Bungay-ED interface document. These notes
give what the chip must provide and the order in which it brings the block up.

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
     - The front end's word clock. The front-end ports are timed against it
       with 5.4 ns outside the block in each direction, and the triggers with
       3.3 ns.
   * - ``clk_reg``
     - 50 MHz (20 ns), any phase
     - Asynchronous to ``clk_core``. The register port is timed against it
       with 9 ns outside the block in each direction.
   * - both, in shift
     - 25 MHz (40 ns)
     - With ``test_mode`` and ``scan_en`` high.

Both clocks must run during every reset and from then on. The block stops
the clocks of disabled lanes itself. ``clk_core`` enters at the middle of the
north edge and ``clk_reg`` beside the register port.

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
block's south pins, and ``sync`` and ``slip`` leave from registers there. The
front end's retiming flops must meet the 5.4 ns budgets on their side.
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
parallel with March C-, in 5,152 ``clk_core`` cycles (42.9 us) from the rise of ``mbist_en``.

1. With both clocks running and both resets released, raise ``mbist_en``.
   It may rise during traffic and log reads. The block finishes the register
   transfer in flight, disables every lane and clears the log, counting its
   unread event entries as lost.
2. Wait for ``mbist_done``. ``mbist_fail`` is then valid, and MBIST_STATUS
   names the failing SRAMs.
3. Lower ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall.
4. Enable the lanes again and load their patterns, which BIST has destroyed.

The BIST is also run on the final netlist as a hand-off check.

Scan
----

In shift mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
high and both resets held high. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers. There are 20 chains:
``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` are lane n's, bits 18 to 16 are
the top's ``clk_core`` chains and bit 19 its ``clk_reg`` chain.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the block with its four lanes merged
   * - LEF
     - the block's abstract with pins on their edges and the top's layers up
       to TopMetal2
   * - Liberty
     - timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - netlist
     - the final netlist of the top, with the lanes' netlists
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - the constraints for the func, mbist and shift modes

Each level is built by its own make targets, the lane first, since the top
reads the lane's views.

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
     - ``build/LEVEL/views/LEVEL.lef`` and ``LEVEL_slow.lib``,
       ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - ``make LEVEL-signoff``
     - the sign-off run, which writes its own final netlist and parasitics at
       each corner under ``build/signoff_LEVEL``

The constraints are ``sdc/bungay_ed.sdc`` and ``sdc/ed_lane.sdc``, one file a
level with the mode chosen by a variable. ``make handoff`` gathers the GDS,
LEF, Liberty of each corner, netlist, parasitics and the constraints of each
mode of both levels into ``build/handoff``. Figures in the hand-off reports that rest on
the SRAM's abstract or typical-only views are marked as estimates.

The block's power pins are its six TopMetal2 taps per rail, three on the
north edge and three on the south edge, at one sixth, one half and five
sixths of its width. The chip grid must feed every tap. The block's static
drop budget is 1.6% of 1.2 V at full load, measured from those taps.
