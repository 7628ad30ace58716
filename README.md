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

<img src="runs/r24_top_final.png" width="640" alt="bungay_ed routed, four ed_lane partitions along the south edge, log SRAMs in the north corners">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs that
decided the layout are recorded in [runs/](runs/README.rst).

## Status

Release 2.0 is the signed-off release, at 120 MHz and at 133 MHz. It is
commit 50ba055, signed off by run r24: from a fresh clone into an empty build
folder, `make signoff` gives SIGNOFF PASS for `ed_lane` (29 checks),
`bungay_ed` (30), `ed_lane_133` (29) and `bungay_ed_133` (30) with nothing
pending, and every project check passes at both grades; `signoff run
--release` then passes on all four, the lanes first, and `make handoff`
hands over both grades. Its layouts are those of run r22 (commit 702ae81),
rebuilt to the same final DEFs, netlists and sign-off figures. Figures in
this file come from run r24 unless a row names another run.

Release 2.0 is a new base layout of release 1.1's function, closed with
`clk_core` at 7.5 ns and sold in two speed grades. Its testbench holds the
correction of the log test's snapshot check (design review R15): the gap
between two snapshots is checked against brackets from the bench's own count
of core cycles at each register request and acknowledgement, in place of a
bound of 2,500 cycles that the same function missed at 7.5 ns. The
correction was tried on a copy with run r22's layouts (run r23) before it
was taken in.

Closed in release 2.0:

- Release 1.1's L_LOSSES patch is part of the RTL; the loss counter's
  saturation is proven (`make losses-proof`), and so is the snapshot bank's
  copy of every counter word (`make snapshot-proof`).
- Two grades on one layout: the constraints take the grade from the
  configuration's mode variable, and every `set_max_delay` of the 133 MHz
  constraints is 7.0 ns. Sign-off passes in all four configurations, and
  flat timing of the top with its lanes passes at both clocks.
- The snapshot gap of the log test, within its bracket at both clocks
  (2,470 cycles in 2,431 to 2,507 at 8.333 ns, 2,576 in 2,536 to 2,616 at
  7.5 ns, in the sign-off bench); `make gap-faults` runs the test and four
  faults that must fail on the gap.
- Release 1.1's outline, pins and SRAM places are kept; the floorplan check
  compares every top pin with a table from release 1.1's final DEF.
- Spare cells, about 1% of each level's cells; scan chains of 635 to 638
  flops on the same 20 ports, a full load of 638 shift cycles against 1,102;
  the lanes' clocks balanced at the tree stage on estimates within 0.04 ns
  of the routed arrivals, with no routed trim buffer (runs r19 and r21).
- The project's checks pass at both grades: flat timing, power of the three
  workloads with their ratios, clock gates, SRAM enables and reads, the
  scan, reset and memory BIST simulations of the final netlists, the
  floorplan and spare-cell checks, the TopMetal2 rule and the snapshot-gap
  fault cases.

Open or not measured:

- Mutants that the testbench leaves alive, the same at both grades. In the
  lane, four control mutants cannot be told apart at the block's ports
  (arguments and lockstep runs in run r23): `~flush` stuck at 1 in the
  search's `valid_s4` (the group that survives a flush shows `search_valid`
  three cycles after the lane leaves hunt, which returns eight cycles after
  at the earliest), `~flush_compare` stuck at 1 in the pointer's
  `compare_s2` (the surviving word reaches stage 6 before verify or lock can
  return), `mbist_enable` inverted in the BIST's operation gate (the top
  changes the collar's inputs only in its march state, when the gate is
  open either way) and `flush_search` stuck at 0 (a new hunt needs another
  register transfer; at the lane's own ports it shows with lane-bus writes
  three edges apart, which the top never issues). In the top, the loader's
  `!issue` stuck at 1 in `step_done` only acknowledges a LOAD_LENGTH or
  LOAD_DATA write to no accepted lane 2 to 8 cycles sooner, which the
  interface document leaves free, so no check derived from it can fail; and
  lane 2's word 3 enable of the snapshot bank stuck at 1 shows only after
  2^32 bit errors, beyond the testbench, so the sign-off command counts it
  as a survivor, while the proof of the snapshot bank fails on it (`make
  snapshot-proof-fault`). The scores are above the bars.
- The testbench counts at most 878 losses in a lane, so bits 10 to 15 of
  L_LOSSES and its saturation are shown by the proof of the counter alone.
- The top's DRC runs the kit's main rules only, in `make signoff` and in
  `--release`, because the extra rules had not finished after two hours;
  the lane runs both sets in `make signoff`, and `--release` runs the main
  rules alone at both levels, each having over 10,000 cells. Metal density
  is not checked at either level. Chip integration must run both on the
  filled chip.
- Power and drop rest on the SRAM's typical Liberty and are estimates.
  Power is taken at the typical corner only, without glitches.
- The margins are small: the top's hold slack at the fast corner is
  +0.051 ns and its setup slack at 7.5 ns +0.082 ns; the die areas are 0.9%
  and 0.7% within their limits.
- The top's utilization (54.7%) is 0.3 points under its band's limit, and
  the top's cell area moved by up to 6,000 um2 between runs of the flow with
  small changes to the tree stage (runs r18 and r21), so a later change can
  take it out of the band.
- Release 1.0's top views at the typical and fast corners timed the lanes
  with the lane's slow view; later releases' hand-off views do not.

## Targets and results

Both grades are the same layout, timed and simulated at their own clock.
Every figure comes from run r24 (commit 50ba055) unless the row names
another source.

| Target | Specification | 120 MHz | 133 MHz |
| --- | --- | --- | --- |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.333 ns (120), 7.5 ns (133), slack >= 0 | lane +0.965 ns, top +0.890 ns | lane +0.157 ns, top +0.082 ns |
| Hold at slow and fast corners | slack >= 0 | lane +0.110 ns, top +0.051 ns | the same |
| Flat timing of the top with its lanes, every mode and corner (`make flat-timing`) | slack >= 0 | setup +0.890 ns, hold +0.051 ns | setup +0.082 ns, hold +0.051 ns |
| Crossings and asynchronous inputs | bounded at 8 ns (120), 7 ns (133) | crossings check passes | crossings check passes |
| Port registers against the mean clock arrival | 3% or 500 ps | lane 0.047 ns, top 0.097 ns (0.127 ns flat) | the same |
| Compare throughput, four lanes | 256 bits a cycle | 256 (bench `throughput`) | 256 |
| Full search of a 65,536-bit pattern | 4,096 cycles | 4,096 (bench `search`) | 4,096 |
| Pattern reads of a comparing lane (`make power-checks`) | at most 1 a cycle | 0.875 to 1.000 a compared word at eight lengths, 0.9997 a cycle in the one-lane run | the same |
| Power, all lanes disabled | at most 15% of full-load cell power | 8.46% (5.15 of 60.90 mW) | 8.45% (5.72 of 67.64 mW) |
| Power, one lane comparing | at most 35% | 26.33% (16.03 mW) | 26.32% (17.81 mW) |
| Flip-flops behind clock gates | at least 90% | 97.70% (11,989 of 12,271, spare flops ungated) | the same |
| SRAM enables of disabled lanes | never | none | none |
| Static drop at 1.25 times full load (`make handoff`) | 2% per rail | IR_120 (at full load: lane 0.099%, top 0.506%, at 62.11 mW) | IR_133 (at full load: lane 0.110%, top 0.562%, at 68.98 mW) |
| Outline | about 2.5:1, release 1.1's | 3,600.96 x 1,440.18 um, 2.500:1 | the same layout |
| Die area | lane at most 930,000 um2, top at most 5,220,000 um2 | 921,800 and 5,186,031 um2 | the same |
| Utilization (floorplan check) | 50% lane, 54% top (bands 49 to 51%, 53 to 55%) | 50.8% and 54.7% | the same |
| Spare cells (spare-cell check) | about 1% of each level's cells, every point within about 150 um | lane 180 (1.10%), top 162 (1.04%); farthest 138.2 and 132.0 um | the same |
| Scan chains (floorplan check) | 20 ports, `clk_core` chains within 10% of their mean | 635 to 638 flops (mean 635.3), `clk_reg` 93; full load 638 cycles (release 1.1: 1,102) | the same |
| Cells | 14,000 a lane, 11,000 top, about 67,000 | synthesized: 13,930 a lane and 10,205 top, 65,925 at all levels; logic cells as sign-off counts them (`all_levels_cells`): 62,186 | the same |
| Channels between lanes (floorplan check) | at most 30 um | 27.84 um | the same |
| DRC, LVS, antennas | clean, no waiver | clean at both levels (top: main rules) | the same layout |
| Mutants caught, all and control | 85% and 70% | lane 100% and 80%, top 100% and 90% | lane 100% and 80%, top 100% and 90% |
| Coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.3% and 99.0% | the same |
| Snapshot gap of the log test | within the bracket of the bench's own count, at least 500 cycles | 2,470 cycles, bracket 2,431 to 2,507 | 2,576 cycles, bracket 2,536 to 2,616 |

The 133 MHz column's power figures are the project's estimates at the
typical corner with the testbench's clock at 7.5 ns. Pictures:
`runs/r24_top_final.png` and `runs/r24_lane_final.png`. Release 1.1's
figures are in run r16 and release 1.0's in run r14.

## Building and testing

The tools that the flow needs are named in [tools/README.rst](tools/README.rst)
with their versions and the steps they run. The sign-off command `signoff`
(1.6d) is needed as well, and only its SIGNOFF PASS signs a level off. The
IHP SG13G2 kit is expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow
platform in `$FLOW_HOME` (default `/opt/orfs/flow`). The proof of the loss
counter runs in SymbiYosys (`sby`) with Yosys and the Z3 solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design, testbench, coverage and mutants of both levels at 120 MHz, lock, design and testbench at 133 MHz, the check that each 133 MHz configuration differs only by its grade, the proofs of the loss counter and the snapshot bank with their fault cases, the log test's snapshot gap and its fault cases, the lane through global placement with its checks and equivalence, the floorplan check of the placed lane, and early sign-off of all four configurations (about 15 minutes) |
| `make LEVEL-STAGE` | the flow of `ed_lane` or `bungay_ed` up to a stage: `synth`, `floorplan`, `scan`, `pdn`, `place`, `repair`, `dplace`, `cts`, `groute`, `route`, `eco` (repair on the routed database), `final`, `gds`; the flow closes at 7.5 ns |
| `make LEVEL-views` | a level's LEF and Liberty of each corner |
| `make LEVEL-floorplan-check`, `make final-floorplan-check-LEVEL` | the floorplan and scan targets (utilization band, outline ratio, keep-outs, pins against release 1.1's table, macros, channels, layers, chains and their balance) of the placed or the final layout |
| `make final-spares-check-LEVEL` | the spare cells of a final layout: count, kinds, tied inputs, open outputs, clocks and reach |
| `make flat-timing`, `make power-checks`, `make sim-checks` | the project's checks at 120 MHz; with `GRADE=133` at 7.5 ns |
| `make snapshot-proof`, `make snapshot-proof-fault` | the proof of the snapshot bank (each SNAP word is the lane's answer for that counter word, 0 for a lane left out, SNAP_TIME the pulse's cycle), and the same proof on two faulty units, which must fail |
| `make gap-faults` | the log test at 8.333 and 7.5 ns with its snapshot gap, and four fault cases, each in a copy of the checkout in `build/gap_faults`, that must fail on the gap at both clocks |
| `make losses-proof`, `make losses-proof-fault` | the proof of the loss counter (saturation, count, hold, clears, read), and the same proof on a wrapping counter, which must fail |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on all four configurations, and every project check at both grades; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels and the constraints of each grade and mode into `build/handoff`, with each grade's power reports by hierarchy and their summary, each configuration's sign-off report, static IR of each rail at full and 1.25 times full load with drop maps, and the memory BIST, scan shift and reset simulations of the final netlists; it runs none of these reports and fails on one that is missing or was made from other views |

Each release is rebuilt from its commit: a fresh clone of b44b3ea (release
1.0, run r14), fe74535 (release 1.1, run r16) or 50ba055 (release 2.0, run
r24) into an empty build folder, then `make signoff` and `make handoff` in
it, gives the release as it was signed off. In release 2.0's clone,
`signoff run signoff/NAME.toml --release` follows on `ed_lane`,
`ed_lane_133`, `bungay_ed` and `bungay_ed_133`, in that order.

`build/` may be a link to a folder elsewhere. Each stage is redone only when
the content of its inputs changes.
