# Bungay-ED

Bungay-ED is the four-lane user-pattern error detector of a bit error ratio
tester, in IHP SG13G2 at 120 MHz. Each lane takes a 64-bit word a cycle from
the front end (7.68 Gb/s), finds the stream's position in a user pattern of
512 to 65,536 bits, and then compares every bit against the pattern, counting
bits, bit errors and errored words exactly. A register port on its own 50 MHz
clock carries setup, patterns, counter snapshots and a double-buffered
error-event log. The block has two hardened levels: the partition `ed_lane`,
placed four times along the south edge, and the top `bungay_ed`, whose own
logic and two log SRAMs fill a strip along the north edge.

<img src="runs/r12_top_final.png" width="640" alt="bungay_ed routed, four ed_lane partitions along the south edge, log SRAMs in the north corners">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs that
decided the layout are recorded in [runs/](runs/README.rst).

## Status

Release 1.1 is commit fe74535. It adds L_LOSSES to each lane, a count of
the lane's losses of lock, as an ECO on the routed lane of release 1.0: the
frozen design's RTL, testbench, constraints and layout scripts stay as they
are, and the change is a pair of patches and a script on the released
database, in [eco/](eco/) (the specification's section Release 1.1: count
of losses of lock, and run r15). From a fresh clone of it into an empty
build folder, `make signoff` builds release 1.0 and its ECO and gives SIGNOFF
PASS for all four sign-off configurations, `ed_lane` (30 checks),
`bungay_ed` (31), `ed_lane_eco` (31) and `bungay_ed_eco` (32, each with `frozen`),
with every project check passing on both releases (flat timing, power of
the three workloads, the netlist simulations, the floorplan checks of the
final layouts and the TopMetal2 spacing rule). `signoff run --release` gives
SIGNOFF PASS on `ed_lane_eco` and then `bungay_ed_eco`, and `make handoff`
hands over release 1.1 with its reports (run r16). `signoff/pending` is
empty.

Release 1.0 is commit b44b3ea (run r14). `make` still rebuilds it from the
same files, and `make signoff` signs it off again in each run.

Closed in release 1.1:

- L_LOSSES at 0x060 of each lane's window, in the interface document, with
  its outcome where a loss meets a clear, a full log, run falling, a
  disable, a snapshot or a read, and the ECO in the specification.
- The ECO adds 141 cells to each lane against a goal of 268 (twice the 134
  that the synthesis of the patched RTL adds), moves or removes no released
  cell, and routes incrementally. The 17 new flip-flops are scan flops in
  the lane's fourth chain (561 flops). The top keeps its layout in full.
- The testbench patch's tests of the interface pass on the ECO design with
  every release 1.0 test, and mutants and coverage meet the released bars.
  The counter's saturation at 65,535 is proven (`make eco-proof`).
- The review of the change against the interface, apart from its writing,
  is in the design review, each row with the test that covers it.

Open or not measured:

- The top's DRC runs the kit's main rules only, as a release of its size
  does, because the extra rules had not finished after two hours. The lane
  runs both sets. Metal density is not checked at either level. Chip
  integration must run both on the filled chip.
- Power and drop rest on the SRAM's typical Liberty and are estimates.
  Power is taken at the typical corner only, without glitches.
- The margins are small: the die areas are 0.9% and 0.7% within their
  limits, and the top's hold slack at the fast corner is +0.052 ns.
- The lanes' clocks are balanced to the top's own registers by buffers that
  the repair on the routed database adds, not by the tree builder.
- The testbench counts at most 878 losses in a lane, so bits 10 to 15
  of L_LOSSES and its saturation are shown by the proof of the counter alone.
- The top's ECO configuration takes its frozen start from the released
  final netlist rather than its layout, because sign-off does not accept a
  start that equals the final layout; its layout is the released one, copied
  unchanged.
- Release 1.0's top views at the typical and fast corners timed the lanes
  with the lane's slow view; release 1.1's hand-off views do not, and only
  they should be used.

## Targets and results

| Target | Specification | Measured, release 1.1 | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.333 ns, slack >= 0 | lane +0.800 ns, top +0.315 ns | r16 |
| Hold at slow and fast corners | slack >= 0 | lane +0.111 ns, top +0.052 ns | r16 |
| Flat timing of the top with its lanes, every mode and corner | slack >= 0 | setup +0.272 ns, hold +0.052 ns | r16 (`make flat-timing ECO=1`) |
| Register-port crossings | bounded at 8 ns | bounded, crossings check passes | r16 |
| Port registers against the mean clock arrival | 3% or 500 ps | lane 0.103 ns, top 0.047 ns (0.197 ns flat) | r16 |
| Compare throughput, four lanes | 256 bits a cycle | 256 | r16 (bench `throughput`) |
| Full search of a 65,536-bit pattern | 65,536/N = 4,096 cycles | 4,096 | r16 (bench `search`) |
| Pattern reads of a comparing lane | at most 1 a cycle | 0.875 to 1.000 a compared word at eight lengths, 0.9997 a cycle in the one-lane run | r16 (`make power-checks ECO=1`) |
| Power, all lanes disabled | at most 15% of full-load cell power | 8.05% (4.72 of 58.61 mW) | r16 |
| Power, one lane comparing | at most 35% | 25.87% (15.16 mW) | r16 |
| Flip-flops behind clock gates | at least 90% | 97.90% (11,909 of 12,164) | r16 |
| SRAM enables of disabled lanes | never | none | r16 |
| Static drop at 1.25 times full load | 2% per rail | VDD 0.73%, VSS 0.65% (at full load: lane 0.097% and 0.065% at 13.93 mW, top 0.490% and 0.459% at 59.83 mW) | r16 |
| Outline | about 2.5:1 | 3,600.96 x 1,440.18 um, 2.500:1 | r16 |
| Die area | lane at most 930,000 um2, top at most 5,220,000 um2 | 921,800 and 5,186,030 um2 | r16 |
| Utilization | 50% lane, 54% top | 50.5% and 54.6% | r16 floorplan check |
| Cells | 14,000 a lane, 11,000 top, about 67,000 | synthesized cells: 14,013 a lane and 10,158 top, 66,210 at all levels (release 1.0: 13,879 and 65,674); logic cells as sign-off counts them (`all_levels_cells`): 62,306 (release 1.0: 61,990) | r16 |
| ECO cells added | at most twice the estimate, 268 | 141, none moved or removed | r16 (`frozen`, `goals`) |
| Match units | 8 or 16, nearer 14,000 cells | 16 (13,991 cells; 10,343 at 8) | r01 |
| Channels between lanes | at most 30 um | 27.84 um | r16 floorplan check |
| DRC, LVS, antennas | clean, no waiver | clean at both levels (top: main rules) | r16 |
| Mutants caught, all and control | 85% and 70% | lane 100% and 75%, top 93% and 90% | r16 |
| Coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.3% and 98.8% | r16 |

Figures come from the run named in each row: run r16 is the release of
commit fe74535, whose lane layout is the ECO of run r15 on the lane of run
r12, and whose top layout is that of run r12. Release 1.0's figures are in
run r14. Pictures: `runs/r15_lane_eco.png` (the lane with the ECO's cells
marked), `runs/r12_top_final.png` and `runs/r12_lane_final.png`. Power by
hierarchy of release 1.1 is in the integration notes, and the reason for
each level's full-load window in run r13.

## Building and testing

The tools that the flow needs are named in [tools/README.rst](tools/README.rst)
with their versions and the steps they run. The sign-off command `signoff`
(1.6d) is needed as well, and only its SIGNOFF PASS signs a level off. The
IHP SG13G2 kit is expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow
platform in `$FLOW_HOME` (default `/opt/orfs/flow`). The proof of the loss
counter runs in SymbiYosys (`sby`) with Yosys and the Z3 solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design, testbench, coverage and mutants of both levels of both releases, the lane through global placement with its checks and equivalence, the floorplan check of the placed lane and of the ECO lane, and early sign-off of both levels (about 14 minutes) |
| `make LEVEL-STAGE` | the flow of `ed_lane` or `bungay_ed` up to a stage: `synth`, `floorplan`, `scan`, `pdn`, `place`, `repair`, `dplace`, `cts`, `groute`, `route`, `eco` (repair on the routed database), `final`, `gds` |
| `make ed_lane-views` | the lane's LEF and Liberty of each corner for the top |
| `make LEVEL-floorplan-check`, `make LEVEL-final-floorplan-check` | the floorplan and scan targets (utilization band, outline ratio, keep-outs, pins, macros, channels, layers, chains) of the placed layout at its planned growth, or of the final layout |
| `make eco-sources`, `make ed_lane_eco-gds`, `make bungay_ed_eco-gds` | release 1.1: the patched sources in `build/eco/src`, the ECO on the lane's released final database, and the top's GDS with the ECO lane under it |
| `make eco-proof`, `make eco-proof-fault` | the proof of the loss counter (saturation, count, hold, clears, read), and the same proof on a wrapping counter, which must fail |
| `make eco-picture` | pictures of the ECO lane with its new cells marked |
| `make handoff` | release 1.1: GDS, LEF, Liberty, netlist, SPEF and constraints of both levels into `build/handoff`, with the power reports by hierarchy and their summary, each level's sign-off report, static IR of each rail at full and 1.25 times full load with drop maps, and the memory BIST, scan shift and reset simulations of the final netlists; it runs none of these reports and fails on one that is missing or was made from other views |
| `make signoff` | release 1.0 and its ECO from a clean checkout to GDS, the sign-off command on all four levels, and the project's own checks (flat timing, power, netlist simulations, floorplan and TopMetal2 spacing) on each release; a check with `ECO=1` runs on release 1.1 |

`build/` may be a link to a folder elsewhere. Each stage is redone only when
the content of its inputs changes.
