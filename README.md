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

Release 1.0 is commit b44b3ea. From a fresh clone of it into an empty build
folder, `make signoff` gives SIGNOFF PASS for `ed_lane` (30 checks) and for
`bungay_ed` (31 checks) with every project check passing (flat timing, power
of the three workloads, the netlist simulations, the floorplan checks of the
final layouts and the TopMetal2 spacing rule), and `signoff run --release`
gives SIGNOFF PASS on both levels, the lane first (run r14). Both levels meet
every target below on the 2.5:1 outline, with both die-area goals met.
`signoff/pending` is empty. The RTL is frozen at commit 7139322 (run r09
gives the reasons of the last changes).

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

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.333 ns, slack >= 0 | lane +0.807 ns, top +0.315 ns | r14 |
| Hold at slow and fast corners | slack >= 0 | lane +0.111 ns, top +0.052 ns | r14 |
| Flat timing of the top with its lanes, every mode and corner | slack >= 0 | setup +0.315 ns, hold +0.052 ns | r14 (`make flat-timing`) |
| Register-port crossings | bounded at 8 ns | bounded, crossings check passes | r14 |
| Port registers against the mean clock arrival | 3% or 500 ps | lane 0.092 ns, top 0.047 ns (0.234 ns flat) | r14 |
| Compare throughput, four lanes | 256 bits a cycle | 256 | r14 (bench `throughput`) |
| Full search of a 65,536-bit pattern | 65,536/N = 4,096 cycles | 4,096 | r14 (bench `search`) |
| Pattern reads of a comparing lane | at most 1 a cycle | 0.875 to 1.000 a compared word at eight lengths, 0.9997 a cycle in the one-lane run | r14 (`make power-checks`) |
| Power, all lanes disabled | at most 15% of full-load cell power | 8.06% (4.72 of 58.54 mW) | r14 |
| Power, one lane comparing | at most 35% | 25.86% (15.14 mW) | r14 |
| Flip-flops behind clock gates | at least 90% | 97.89% | r14 |
| SRAM enables of disabled lanes | never | none | r14 |
| Static drop at 1.25 times full load | 2% per rail | VDD 0.73%, VSS 0.65% (at full load: lane 0.097% and 0.065% at 13.91 mW, top 0.489% and 0.458% at 59.75 mW) | r14 |
| Outline | about 2.5:1 | 3,600.96 x 1,440.18 um, 2.500:1 | r14 |
| Die area | lane at most 930,000 um2, top at most 5,220,000 um2 | 921,800 and 5,186,030 um2 | r14 |
| Utilization | 50% lane, 54% top | 50.1% and 54.6% | r14 floorplan check |
| Cells | 14,000 a lane, 11,000 top, about 67,000 | 13,879 and 10,158 synthesized, 65,674 at all levels | r14 |
| Match units | 8 or 16, nearer 14,000 cells | 16 (13,991 cells; 10,343 at 8) | r01 |
| Channels between lanes | at most 30 um | 27.84 um | r14 floorplan check |
| DRC, LVS, antennas | clean, no waiver | clean at both levels (top: main rules) | r14 |
| Mutants caught, all and control | 85% and 70% | lane 100% and 75%, top 93% and 90% | r14 |
| Coverage, lines and branches | 90% | lane 100% and 99.6%, top 99.3% and 98.9% | r14 |

Figures come from the run named in each row: run r14 is the release of
commit b44b3ea, whose layouts are those of run r12. Pictures of the final
layouts: `runs/r12_top_final.png` and `runs/r12_lane_final.png`. Power by
hierarchy and the reason for each level's full-load window are in run r13.

## Building and testing

The tools that the flow needs are named in [tools/README.rst](tools/README.rst)
with their versions and the steps they run. The sign-off command `signoff`
(1.6d) is needed as well, and only its SIGNOFF PASS signs a level off. The
IHP SG13G2 kit is expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow
platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, design, testbench, coverage and mutants of both levels, the lane through global placement with its checks and equivalence, the floorplan check and early sign-off of both levels (about 10 minutes) |
| `make LEVEL-STAGE` | the flow of `ed_lane` or `bungay_ed` up to a stage: `synth`, `floorplan`, `scan`, `pdn`, `place`, `repair`, `dplace`, `cts`, `groute`, `route`, `eco` (repair on the routed database), `final`, `gds` |
| `make ed_lane-views` | the lane's LEF and Liberty of each corner for the top |
| `make LEVEL-floorplan-check`, `make LEVEL-final-floorplan-check` | the floorplan and scan targets (utilization band, outline ratio, keep-outs, pins, macros, channels, layers, chains) of the placed layout at its planned growth, or of the final layout |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels into `build/handoff`, with the power reports by hierarchy and their summary, each level's sign-off report, static IR of each rail at full and 1.25 times full load with drop maps, and the memory BIST, scan shift and reset simulations of the final netlists; it runs none of these reports and fails on one that is missing or was made from other views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks (flat timing, power, netlist simulations, floorplan and TopMetal2 spacing) |

`build/` may be a link to a folder elsewhere. Each stage is redone only when
the content of its inputs changes.
