# Bungay-ED

Bungay-ED is the four-lane user-pattern error detector of a bit error ratio
tester, in IHP SG13G2 at 120 MHz, and from release 2.0 also as a 133 MHz
speed grade of the same layout. Each lane takes a 64-bit word a cycle from
the front end (7.68 Gb/s, or 8.53 Gb/s at 133 MHz), finds the stream's position in a user pattern of
512 to 65,536 bits, and then compares every bit against the pattern, counting
bits, bit errors and errored words exactly. A register port on its own 50 MHz
clock carries setup, patterns, counter snapshots and a double-buffered
error-event log. The block has two hardened levels: the partition `ed_lane`,
placed four times along the south edge, and the top `bungay_ed`, whose own
logic and two log SRAMs fill a strip along the north edge.

<img src="runs/r22_top_final.png" width="640" alt="bungay_ed routed, four ed_lane partitions along the south edge, log SRAMs in the north corners">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs that
decided the layout are recorded in [runs/](runs/README.rst).

## Status

Main is between releases. Release 1.1 (commit fe74535, run r16) is the
signed-off release. Release 2.0, the 133 MHz speed grade on a new base layout
of release 1.1's function, is at commit 702ae81 (run r22) and is signed off at
120 MHz only: from a fresh clone into an empty build folder, `make signoff`
gives SIGNOFF PASS for `ed_lane` (29 checks) and `bungay_ed` (30), and
`signoff run --release` gives SIGNOFF PASS for both; the 133 MHz
configurations `ed_lane_133` and `bungay_ed_133` are open on one test of the
locked testbench (below). Figures in this file come from run r22 unless a
row names another run. Commit 7c26ec7 (run r20) signed off the same lane and
an earlier top, whose tree stage left the lanes' estimates up to 0.14 ns off
the routed arrivals.

The correction of the log test's snapshot check (design review R15) is
written as a patch for the locked testbench, `patches/testbench.patch`
(commit 5aee655), and waits for the lock; `tb/` and `model/` still equal the
lock. The patch replaces the bound of 2,500 cycles between two snapshots by
brackets from the harness's own count of core cycles and adds checks for
three mutants that the locked testbench left alive. On a copy with the patch
and run r22's layouts, bench, gatesim, coverage and mutants pass for all four
configurations, 133 MHz included, and the project's netlist simulations pass
at both grades (run r23). `make tb-patch` runs the patched log test and its
fault cases.

Closed in release 2.0 so far:

- Release 1.1's L_LOSSES patch is merged into `rtl/` as it stood; every run
  of the locked testbench passes on it at 120 MHz, with mutants (lane 100%
  and 75%, top 93% and 90%) and coverage (lane 100% and 99.2%, top 99.3% and
  98.8%) at the released bars. The loss counter's saturation is proven
  (`make losses-proof`).
- Two grades on one layout: the constraints take the grade from the
  configuration's mode variable, and every `set_max_delay` of the 133 MHz
  constraints is 7.0 ns. The layout closes at 7.5 ns: sign-off's slack and
  electrical checks pass for all four configurations, and flat timing of the
  top with its lanes passes at both clocks (run r22).
- The four long paths of release 1.1 met 7.5 ns without an added register or
  stage (run r17).
- Release 1.1's outline, pins and SRAM places are kept; the floorplan check
  compares every top pin with a table from release 1.1's final DEF.
- Spare cells, about 1% of each level's cells (run r18); scan chains of 635
  to 638 flops on the same 20 ports, a full load of 638 shift cycles against
  1,102; the lanes' clocks balanced at the tree stage on estimates within
  0.04 ns of the routed arrivals of the top's registers and of every lane,
  with no routed trim buffer and every lane 0.08 to 0.13 ns ahead of the
  top's mean (runs r19 and r21).
- The project's checks pass at both grades: flat timing, power of the three
  workloads with their ratios, clock gates, SRAM enables and reads, the
  scan, reset and memory BIST simulations of the final netlists, the
  floorplan and spare-cell checks and the TopMetal2 rule.

Open or not measured:

- At 133 MHz the locked log test fails its R7 check, which allows at most
  2,500 `clk_core` cycles between two snapshots. Between them the host makes
  81 transfers on the 20 ns register port and the test waits 500 cycles: at
  7.5 ns the gap is 2,576 cycles (19.32 us, of which 13.15 us are transfers
  of 162 ns on average), against about 2,472 cycles at 8.333 ns (measured by
  a monitor on the register port in a simulation of the locked test at each
  period, run r22). The function is unchanged, and the only ways to shorten
  the gap would change the cycles of `reg_ack` or of the snapshot command,
  which the plan calls wrong. The run is listed in `tb/pending` for `bench`,
  `gatesim`, `coverage` and `mutants` of both 133 MHz configurations, which
  are therefore SIGNOFF OPEN and not signed off, and coverage and mutants at
  7.5 ns are not measured with the locked testbench (they are, on the same
  RTL, at 120 MHz). The testbench patch answers this row once the lock
  holds it; signing off the 133 MHz configurations then needs a sign-off
  run on the patched testbench.
- The top's utilization (54.7%) is 0.3 points under its band's limit, and
  the top's cell area moved by up to 6,000 um2 between runs of the flow with
  small changes to the tree stage (runs r18 and r21), so a later change can
  take it out of the band.
- The top's DRC runs the kit's main rules only, as a release of its size
  does, because the extra rules had not finished after two hours. The lane
  runs both sets. Metal density is not checked at either level. Chip
  integration must run both on the filled chip.
- Power and drop rest on the SRAM's typical Liberty and are estimates.
  Power is taken at the typical corner only, without glitches.
- The margins are small: the die areas are 0.9% and 0.7% within their
  limits, the top's setup slack at 7.5 ns is +0.082 ns and its hold slack
  at the fast corner +0.051 ns.
- Mutants that the locked testbench leaves alive (run r22): five control
  mutants in the lane, two of all and two control mutants in the top. The
  scores stay above the bars. The testbench patch kills three of them (the
  lane's `u_control.enable` stuck at 1 in `live`, the top's `lane_active[2]`
  stuck at 1 in the snapshot's `copy_lanes`, and BIST address bit 8 inverted
  at lane 3's even bank), but it waits for the lock. Four lane mutants
  (`~flush` in the search's `valid_s4`, `~flush_compare` in the pointer's
  `compare_s2`, `mbist_enable` inverted in the BIST's operation gate,
  `flush_search` stuck at 0) cannot be told apart at the block's ports; the
  last of them shows at the lane's own ports with lane-bus writes that the
  top never issues. The top's `!issue` stuck at 1 in the loader's
  `step_done` only acknowledges a load to no lane a few cycles sooner, which
  the interface document leaves free. Lane 2's word 3 enable of the
  snapshot bank stuck at 1 shows only after 2^32 bit errors, beyond the
  testbench, so the sign-off command's mutants check still counts it as a
  survivor; the proof of the snapshot bank (`make snapshot-proof-fault`)
  fails on it (run r23).
- The testbench counts at most 878 losses in a lane, so bits 10 to 15
  of L_LOSSES and its saturation are shown by the proof of the counter alone.
- Release 1.0's top views at the typical and fast corners timed the lanes
  with the lane's slow view; later releases' hand-off views do not.

## Targets and results

| Target | Specification | 120 MHz | 133 MHz | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.333 ns (120), 7.5 ns (133), slack >= 0 | lane +0.965 ns, top +0.890 ns | lane +0.157 ns, top +0.082 ns | r22 |
| Hold at slow and fast corners | slack >= 0 | lane +0.110 ns, top +0.051 ns | the same | r22 |
| Flat timing of the top with its lanes, every mode and corner | slack >= 0 | setup +0.890 ns, hold +0.051 ns | setup +0.082 ns, hold +0.051 ns | r22 (`make flat-timing`) |
| Crossings and asynchronous inputs | bounded at 8 ns (120), 7 ns (133) | crossings check passes | crossings check passes | r22 |
| Port registers against the mean clock arrival | 3% or 500 ps | lane 0.047 ns, top 0.097 ns (0.127 ns flat) | the same | r22 |
| Compare throughput, four lanes | 256 bits a cycle | 256 | 256 | r22 (bench `throughput`) |
| Full search of a 65,536-bit pattern | 4,096 cycles | 4,096 | 4,096 | r22 (bench `search`) |
| Pattern reads of a comparing lane | at most 1 a cycle | 0.875 to 1.000 a compared word at eight lengths, 0.9997 a cycle in the one-lane run | 0.875 to 1.000 a compared word, 0.9997 a cycle in the one-lane run | r22 (`make power-checks`) |
| Power, all lanes disabled | at most 15% of full-load cell power | 8.46% (5.15 of 60.90 mW) | 8.45% (5.72 of 67.64 mW) | r22 |
| Power, one lane comparing | at most 35% | 26.33% (16.03 mW) | 26.32% (17.81 mW) | r22 |
| Flip-flops behind clock gates | at least 90% | 97.70% (11,989 of 12,271, spare flops ungated) | the same | r22 |
| SRAM enables of disabled lanes | never | none | none | r22 |
| Static drop at 1.25 times full load | 2% per rail | VDD 0.76%, VSS 0.68% (at full load: lane 0.099%, top 0.506%, at 62.11 mW) | VDD 0.84%, VSS 0.75% (at full load: lane 0.110%, top 0.562%, at 68.98 mW) | r22 (`make handoff`) |
| Outline | about 2.5:1, release 1.1's | 3,600.96 x 1,440.18 um, 2.500:1 | the same layout | r22 |
| Die area | lane at most 930,000 um2, top at most 5,220,000 um2 | 921,800 and 5,186,031 um2 | the same | r22 |
| Utilization | 50% lane, 54% top (bands 49 to 51%, 53 to 55%) | 50.8% and 54.7% | the same | r22 floorplan check |
| Spare cells | about 1% of each level's cells, every point within about 150 um | lane 180 (1.10%), top 162 (1.04%); farthest 138.2 and 132.0 um | the same | r22 spare-cell check |
| Scan chains | 20 ports, `clk_core` chains within 10% of their mean | 635 to 638 flops (mean 635.3), `clk_reg` 93; full load 638 cycles (release 1.1: 1,102) | the same | r22 floorplan check |
| Cells | 14,000 a lane, 11,000 top, about 67,000 | synthesized: 13,930 a lane and 10,205 top, 65,925 at all levels; logic cells as sign-off counts them (`all_levels_cells`): 62,186 | the same | r22 |
| Channels between lanes | at most 30 um | 27.84 um | the same | r22 floorplan check |
| DRC, LVS, antennas | clean, no waiver | clean at both levels (top: main rules) | the same layout | r22 |
| Mutants caught, all and control | 85% and 70% | lane 100% and 75%, top 93% and 90%; with the testbench patch lane 100% and 80%, top 100% and 90% | not measured with the locked testbench (open, above); with the patch as at 120 MHz | r22, r23 |
| Coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.3% and 98.8%; with the patch lane 100% and 99.2%, top 99.3% and 99.0% | not measured with the locked testbench; with the patch as at 120 MHz | r22, r23 |

Run r22 is the sign-off of commit 702ae81 from a fresh clone. The 133 MHz
column's power figures are the project's estimates at the typical corner
with the testbench's clock at 7.5 ns. Pictures: `runs/r22_top_final.png`
and `runs/r22_lane_final.png`. Release 1.1's figures are in run r16 and
release 1.0's in run r14.

## Building and testing

The tools that the flow needs are named in [tools/README.rst](tools/README.rst)
with their versions and the steps they run. The sign-off command `signoff`
(1.6d) is needed as well, and only its SIGNOFF PASS signs a level off. The
IHP SG13G2 kit is expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow
platform in `$FLOW_HOME` (default `/opt/orfs/flow`). The proof of the loss
counter runs in SymbiYosys (`sby`) with Yosys and the Z3 solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design, testbench, coverage and mutants of both levels at 120 MHz, lock, design and testbench at 133 MHz, the check that each 133 MHz configuration differs only by its grade, the proofs of the loss counter and the snapshot bank with their fault cases, the testbench patch's log test and fault cases, the lane through global placement with its checks and equivalence, the floorplan check of the placed lane, and early sign-off of all four configurations (about 15 minutes) |
| `make LEVEL-STAGE` | the flow of `ed_lane` or `bungay_ed` up to a stage: `synth`, `floorplan`, `scan`, `pdn`, `place`, `repair`, `dplace`, `cts`, `groute`, `route`, `eco` (repair on the routed database), `final`, `gds`; the flow closes at 7.5 ns |
| `make LEVEL-views` | a level's LEF and Liberty of each corner |
| `make LEVEL-floorplan-check`, `make final-floorplan-check-LEVEL` | the floorplan and scan targets (utilization band, outline ratio, keep-outs, pins against release 1.1's table, macros, channels, layers, chains and their balance) of the placed or the final layout |
| `make final-spares-check-LEVEL` | the spare cells of a final layout: count, kinds, tied inputs, open outputs, clocks and reach |
| `make flat-timing`, `make power-checks`, `make sim-checks` | the project's checks at 120 MHz; with `GRADE=133` at 7.5 ns |
| `make snapshot-proof`, `make snapshot-proof-fault` | the proof of the snapshot bank (each SNAP word is the lane's answer for that counter word, 0 for a lane left out, SNAP_TIME the pulse's cycle), and the same proof on two faulty units, which must fail |
| `make tb-patch` | the testbench patch applied to a copy of the checkout in `build/patched`, its log test at 8.333 and 7.5 ns, and four fault cases that must fail on the snapshot gap |
| `make losses-proof`, `make losses-proof-fault` | the proof of the loss counter (saturation, count, hold, clears, read), and the same proof on a wrapping counter, which must fail |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on all four configurations, and every project check at both grades; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels and the constraints of each grade and mode into `build/handoff`, with each grade's power reports by hierarchy and their summary, each configuration's sign-off report, static IR of each rail at full and 1.25 times full load with drop maps, and the memory BIST, scan shift and reset simulations of the final netlists; it runs none of these reports and fails on one that is missing or was made from other views |

Releases 1.0 and 1.1 are rebuilt from their commits: a fresh clone of b44b3ea
or fe74535 into an empty build folder, then `make signoff` and `make handoff`
in it, gives the release as it was signed off (runs r14 and r16).

`build/` may be a link to a folder elsewhere. Each stage is redone only when
the content of its inputs changes.
