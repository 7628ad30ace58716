Run r25: the history flags on spare cells, four mappings
========================================================

Release 2.1's logic was mapped onto the lane's spare cells four times on
release 2.0's routed lane (commit 50ba055's layout), each time with the
ECO stage from scratch (about 10 s to 3 min) and the path report of every
ECO cell at 7.5 ns. Slacks below are the flow's own timing with each
corner's scaled extraction (``make eco-paths``, ``make eco-probe``), which
reads 0.075 ns below sign-off on the lane's worst path: release 2.0's read
data bit 9 has +0.082 ns here and the lane +0.157 ns in sign-off.

Before the change, on release 2.0 at 7.5 ns (``make eco-probe``):

::

  probe: u_registers.lreg_rdata[9]$_DFF_PN0_/D max slow slack 0.082 ns
  probe: u_registers.lreg_rdata[10]$_DFF_PN0_/D max slow slack 0.125 ns
  probe: u_registers.rejected$_DFFE_PN0P_/D max slow slack 0.493 ns
  probe: tap _12063_/Y net _00392_, 1 loads, 0.002956 pF, worst setup through it 0.216 ns
  probe: tap _11932_/Y net _00261_, 5 loads, 0.032799 pF, worst setup through it 0.345 ns

The read multiplexer of bits 9 and 10 has no room, so every mapping
captures the flags' read in a spare flop and ORs it after ``lreg_rdata``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 24

   * - Mapping
     - Status select taken from
     - ECO paths at 7.5 ns
     - Result
   * - 1
     - ``_00392_``, ahead of its buffer, by an inverter 53 um away
     - +0.263 ns
     - Released paths through the decode fell from +0.216 to +0.009 ns: the
       1x NOR2 drove 0.017 pF for 0.003 pF. Dropped.
   * - 2
     - ``net2109``, behind the buffer; inverter, NOR2 and the status write
       wired 226 um to the error flag's clear
     - -0.213 ns
     - Five gates and the long wire after a late select (6.99 ns). Dropped.
   * - 3
     - ``net2109``; one NAND2 of select and access shared by the loss flag's
       clear and the read capture
     - -0.148 ns
     - The shared NAND2 drove 226 um to the read capture (0.055 pF,
       0.70 ns). Dropped.
   * - 4
     - ``net2109``, two loads: the error flag's clear NAND2 and an inverter
       beside the loss flag, which serves the status write and the read
     - +0.167 ns
     - Taken: +0.975 ns at 8.333 ns, hold at least +0.108 ns; the released
       paths through the select keep +0.120 ns, above the lane's worst.

The status select's net had six loads, so two is all that the kit's fanout
limit of 8 leaves. Mapping 4 gives the error flag, whose flop is 211 um
away in group 19, one gate from the select before the wire, and keeps every
other use of the select inside group 18.

The wiring took three tries. Nets with wires above Metal4 (the select, not a
write access, not a read access) cannot be routed anew, so they keep their
wires and gain a branch. First, the branch started from the net's pin
nearest the new loads with the net's own wires held as special wiring: the
router put its via on the held via (8 Cut Short markers, 14 Min Area). Then
the held wires over that pin were left out of the session: 2 Min Area
markers remained on the held net's stubs, which the splice joins again, and
the final stage's wiring check found a Tie where the branch's via sat 0.42 um
from the net's own on the same pin. The splice now drops a branch via that
meets the net's own via and joins one in line with it by a short Metal2 wire.
A third way, the branched nets kept as routed wiring for the router to
complete, was stopped by the stage's own check: the router moved
``net2109``'s Metal5 wires.

After mapping 4 (``make eco-probe``):

::

  probe: u_registers.lreg_rdata[9]$_DFF_PN0_/D max slow slack 0.093 ns
  probe: u_registers.lreg_rdata[10]$_DFF_PN0_/D max slow slack 0.099 ns
  probe: tap rebuffer2113/X net net2109, 8 loads, 0.081885 pF, worst setup through it 0.120 ns
  probe: tap rebuffer2555/X net net2458, 8 loads, 0.058343 pF, worst setup through it 0.240 ns
  eco-paths: PASS, 31 pins, setup at least 0.157 and hold at least 0.050 ns at both corners
  eco-paths: PASS, 31 pins, setup at least 0.965 and hold at least 0.050 ns at both corners

The sign-off run of ``ed_lane_133_eco`` on mapping 4 passed 29 checks with
setup +0.15753 ns and hold +0.11034 ns (release 2.0: +0.15757 and +0.11034)
and failed two. ``record`` had no row yet. ``rtl`` could not pair the three
spare flops with the RTL's ``history[1:0]`` and ``status_read``:

::

  fail outputs: 2 of 65 outputs differ from the RTL: lreg_rdata[9], lreg_rdata[10]
  note: 3 registers of the final netlist have no partner: spare_17_sdfrbpq_1_0, spare_18_sdfrbpq_1_0, spare_19_sdfrbpq_1_0

With the three RTL registers listed under ``retimed`` (``equiv`` proves them
against the synthesis of the patched RTL, and passed), ``rtl`` passed, 282 of
7,209 compare points resting on 20,000 random cycles. The full sign-off of
every configuration is run r26.
