r08: flat timing across the hierarchy
=====================================

The top was timed with its four lanes flat by ``make flat-timing``
(``checks/flat_timing.sh``), on the routed lane (r05) and the routed top
(r06) as their sign-off runs wrote them: each level's ``layout/final.v`` and
``parasitics/CORNER.spef``, the lane's read four times with ``read_spef
-path u_laneN``. The top's netlist has 79,556 leaf instances with the lanes
linked in. The check was given copies of those files, taken from the sign-off
folders ``build/signoff_ed_lane`` and ``build/signoff_bungay_ed``. Those
runs read ``build/ed_lane/final.def`` and ``build/bungay_ed/final.def`` (md5
dbc1fcce... and e20a96a2...), which a build from a clean checkout of commit
f212aec gives again byte for byte.

Each mode and corner is one OpenSTA session, four at a time (2.5 minutes in
all). The top's constraints are read with ``sdc_mode`` set as in the
sign-off configuration, after ``clock_tree_built``, and every clock is
propagated. The 5% derates are the SDC's own. The slow corner carries
sign-off's max-RC extraction and the fast corner its min-RC one, and the
cells are timed with the same Liberty that sign-off reads. Setup and hold
are judged at both corners. A session fails on negative slack, on a file
that is missing or empty, on a leaf cell without a Liberty cell, on a driver
without parasitics (the two unloaded address inputs aside), on anything that
``check_setup`` reports (inputs and endpoints timed only by a delay bound
aside, once that bound is found), and on any message that the driver script
does not know. The only known message is OpenSTA's note that ``clk_core``
and ``clk_reg`` share no period.

Slack
-----

==========  ================  ================  ================
Mode        Corner            Setup WNS / TNS   Hold WNS / TNS
==========  ================  ================  ================
func        slow_1p08V_125C   +0.880 / 0.000    +0.208 / 0.000
func        fast_1p32V_m40C   +2.082 / 0.000    +0.044 / 0.000
mbist       slow_1p08V_125C   +0.880 / 0.000    +0.208 / 0.000
mbist       fast_1p32V_m40C   +2.082 / 0.000    +0.044 / 0.000
shift       slow_1p08V_125C   +6.944 / 0.000    +0.208 / 0.000
shift       fast_1p32V_m40C   +7.608 / 0.000    +0.044 / 0.000
==========  ================  ================  ================

Worst paths in func (ns)::

  flat: func slow_1p08V_125C setup path 0.880 ns u_event_log.active$_DFFE_PP0P_/Q -> u_reg_file.access_rdata[30]$_DFF_PP0_/D
  flat: func slow_1p08V_125C setup path 0.941 ns u_log_bank0.u_macro/A_DOUT[19] -> u_event_log.captured[19]$_DFF_P_/D
  flat: func slow_1p08V_125C hold path 0.208 ns scan_in[16] -> gen_master[0].u_master.lreg_wdata[30]$_DFF_P_/SCD
  flat: func fast_1p32V_m40C setup path 2.082 ns lane2_rx_data[39] -> u_lane2/u_port.word[39]$_DFF_P_/D
  flat: func fast_1p32V_m40C hold path 0.044 ns u_lane2/u_pattern.write_data_q[19]$_DFF_P_/Q -> u_lane2/u_bank_even.u_macro/A_DIN[51]

Flat timing agrees with the two levels signed off apart. Slow setup is the
top's register file read, +0.880 ns as at the top's own sign-off, and fast
hold is the lane's bank write data, +0.044 ns against +0.043 ns in r05. Two
figures move. Slow hold falls from the top's +0.235 ns to +0.208 ns, on a
scan input into the lane bus master. An input delay counts from the register
nearest the mean arrival, and read flat that register is another one, since
the lanes' registers count in (below). The top's own worst hold, BIST data
into log bank 1, is +0.235 ns here too.
Fast setup rises from +1.975 ns to +2.082 ns. The lanes' front-end inputs,
the slowest paths at that corner, are timed here through the lanes' real
pins and wires and not through the lane's timing view. Across the lane
boundary OpenSTA joins the two levels' parasitics. At the slow corner
``input121`` in the top drives 4.4 fF into ``u_lane1``, which is 1.04 fF from
the top's SPEF, 1.96 fF from the lane's and 1.42 fF of the lane's input
buffer (sg13g2_dlygate4sd3_1).

Clock arrival at the port registers
-----------------------------------

A port register is one whose setup check a path from a port with a
budget reaches, or one that starts a path to such a port. Ports held by
case analysis, ports timed only by a delay bound, clock gates and SRAMs
are left out. The top's ports have 312 such registers on ``clk_core``,
the lanes' front-end registers among them, and 84 on ``clk_reg``. Each
lane's pins have 753. Each is held to its level's mean clock arrival,
midway between early and late as the port budgets take it, within 3% of
the period or 0.5 ns, whichever is larger, since both levels hold SRAMs.
The top is held to two means. One is that of every register flat, which
its constraints count from when read flat. The other is that of its own
3,299 registers, which they count from at its own sign-off.

=============================  ==========  ==========  ===============================
Figure (func; ns)              slow        fast        worst register (slow)
=============================  ==========  ==========  ===============================
mean insertion, all flat       2.502       1.005
mean insertion, top's own      2.757       1.106
mean insertion, lane 0 to 3    2.40-2.42   0.95-0.99
lanes' own trees, below pin    1.10-1.12   0.45-0.46
port skew, top, flat mean      0.342       0.158       gen_master[0] lreg_wdata[30]
port skew, top, own mean       0.397       0.184       u_lane0/u_port.slip
port skew, clk_reg             0.006       0.009
port skew, each lane           0.053       0.030       u_compare.bits_count[2]
limit                          0.500       0.500
=============================  ==========  ==========  ===============================

Shift gives the same arrivals against a limit of 1.2 ns, and mbist the same
as func.

Every figure passes. The top's margin is the smallest. The lanes' registers
clock 0.36 ns before the top's own at the slow corner, so the lanes'
front-end registers sit 0.40 ns from the mean that the top's budgets count
from, against 0.5 ns. The lane's tree below its clock pin is 1.10 to 1.12 ns
here. At the lane's own sign-off the mean insertion is 1.285 ns from its
clock port, which the lane's constraints drive through an sg13g2_buf_4. The
top's tree is balanced to the lane's timing views, so part of that
difference is probably the modelled driver. It was not traced further. The
lanes' port skew equals that of their own sign-off (0.053 ns).

Clock-path slew and floorplan figures
-------------------------------------

No constraint file sets ``set_max_transition -clock_path``, so no
clock-path slew limit is measured and none was added. The driver script
fails if one appears, until a check measures it at every clock-tree pin.
Utilization and channel widths are those of the floorplan check
(``make LEVEL-floorplan-check``), which holds the placed levels to them.
They were not measured again on the final layouts.

Faults
------

Each fault made the check fail, exit status 2 from make:

=================================================  ===================================================
Fault                                              What failed
=================================================  ===================================================
``tests/cases/flat_timing_faults.tcl`` (four       setup -1.609 ns at the slow corner in func and
delay cells before                                 mbist, hold -0.467 ns slow and -0.258 ns fast in
``u_reg_file.access_rdata[30]``/D, two on the      every mode, and port skew 1.378 ns (slow) and
clock of ``u_gate_control.trigger[0]``)            0.583 ns (fast) against 0.5 ns
the lane's fast SPEF missing                       ``flat: FAIL missing file .../ed_lane/parasitics/
                                                   fast_1p32V_m40C.spef`` in all three modes
the unloaded-port filter of an earlier draft       ``flat: FAIL 2 drivers without parasitics:
matching no port                                   {reg_addr[0]} {reg_addr[1]}`` in every session
``check_setup`` in shift before bounded            ``flat: FAIL check_setup:   u_mbist.u_enable_sync.
endpoints were accepted                            stage1$_DFF_PP0_/D``
=================================================  ===================================================

The last two were faults of the script while it was written. The
synchronizer's first stage on ``mbist_en`` has only its 8 ns bound in shift,
and the check now accepts it once it finds that bound.

make signoff and make handoff
-----------------------------

``make signoff THREADS=4`` ran once in a fresh clone of commit f212aec, with a
build folder of its own, in 40 minutes. Both levels were built to GDS and
views in 60 s, and their layouts equal those of the shared build folder byte
for byte (final DEFs and netlists by md5, the extracted SPEFs apart from
their date line), so the figures above hold for that checkout too::

  pass  build_ed_lane (25 s)
  pass  build_bungay_ed (35 s)
  FAIL  signoff_ed_lane (783 s)
  FAIL  signoff_bungay_ed (1378 s)
  pass  flat-timing (196 s)
  pass  ed_lane-floorplan-check (1 s)
  pass  bungay_ed-floorplan-check (1 s)
  FAIL  ed_lane-tm2-check (2 s)
  pass  bungay_ed-tm2-check (3 s)
  ed_lane: SIGNOFF FAIL ed_lane (not signed off): 22 passed; failed: power, ir, record; open: bench, coverage, mutants, gatesim; ...
  bungay_ed: SIGNOFF FAIL bungay_ed (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, rtl, structure, crossings, levels, record; ...
  signoff: FAIL (3 steps)

The lane's power (8.24 mW) and IR drop now pass, and fail only because their
rows in ``signoff/pending`` still stand. Its record check fails because
``runs/signoff.csv`` lacks the bench's figures. The top fails on its bench
(``test=log``: "L_LOSS written in lock: lane 0 has an error in every word from
word 2117", and the lane's ``disabled_banks_off`` assertion in
``reset_core``), on the RTL read (``$mem_v2`` cells, and the SRAM wrapper's
assertion at line 41), on levels (the lane's run says FAIL) and on record.
Its structure and crossings fail in that checkout only, because the
``[[allow]]`` and ``[[crossing]]`` entries of its configuration were not yet
committed. The TopMetal2 check of the lane stops with "no TopMetal2 shapes",
since the lane routes no higher than TopMetal1, so ``make signoff`` now runs
it on the top alone. The simulations of the final netlists (``sim-checks``)
and the power checks joined ``make signoff`` after this run and were not run
by it.

``make handoff`` then gathered both levels' GDS, LEF, three Liberty views,
netlist, SPEF and an SDC for each mode into ``build/handoff`` in 80 s, with
a manifest of their sources and checksums. The SPEF is the final stage's own
extraction, and the SDCs are written on the final netlist, so each input
delay names its reference register. With an empty build folder it stops on
the first missing view and fails.

Not checked here
----------------

The typical corner, which the specification does not sign off. Recovery and
removal are counted in the slack above, but no one reported them apart.
Paths across the lane boundary are judged with sign-off's extraction of each
level alone, so coupling between a lane's wires and the top's wires over it
is not counted. A lane output counts as a port only if its worst path is
clocked, not bounded. Mode mbist gives the same figures as func, because
``mbist_en`` enters through a synchronizer and its case analysis stops
there.
