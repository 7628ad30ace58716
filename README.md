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

<img src="runs/r11_top_final.png" width="640" alt="bungay_ed routed, four ed_lane partitions along the south edge, log SRAMs in the north corners">

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The runs that
decided the layout are recorded in [runs/](runs/README.rst).

## Status

Both levels are signed off. From a clean checkout of commit 007d2c9 the
sign-off command gives SIGNOFF PASS for `ed_lane` (28 checks) and for
`bungay_ed` (30 checks), and every project check passes on the same build:
flat timing, power, the netlist simulations, the floorplan checks and the
TopMetal2 spacing rule (run r11). The RTL is frozen at commit 7139322 (run
r09 gives the reasons of the last changes). `signoff/pending` is empty.

Open or not measured:

- The top's DRC runs the kit's main rules only, as a release of its size
  does, because the extra rules had not finished after two hours. The lane
  runs both sets. Metal density is not checked.
- The outline is 2.22:1 (3,410.88 x 1,538.46 um) against about 2.5:1, because
  the lane's width is set by its SRAM and its height by its utilization.
- Final utilization is 47% of the lane's rows and 52% of the top's free
  core, against 50% and 54%.
- The top's static drop counts each lane at its share of the flat full-load
  power (14.3 mW), since the lane's timing view carries no power.
- Power and drop rest on the SRAM's typical Liberty and are estimates.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.333 ns, slack >= 0 | lane +0.946 ns, top +0.251 ns | r11 |
| Hold at slow and fast corners | slack >= 0 | lane +0.108 ns, top +0.100 ns | r11 |
| Flat timing of the top with its lanes, every mode and corner | slack >= 0 | setup +0.251 ns, hold +0.100 ns | r11 (`make flat-timing`) |
| Register-port crossings | bounded at 8 ns | bounded, crossings check passes | r11 |
| Port registers against the mean clock arrival | 3% or 500 ps | lane 0.066 ns, top 0.077 ns (0.276 ns flat) | r11 |
| Compare throughput, four lanes | 256 bits a cycle | 256 | r11 (bench `throughput`) |
| Full search of a 65,536-bit pattern | 65,536/N = 4,096 cycles | 4,096 | r11 (bench `search`) |
| Pattern reads of a comparing lane | at most 1 a cycle | 0.875 to 1.000 a compared word at eight lengths, 0.9997 a cycle in the one-lane run | r11 (`make power-checks`) |
| Power, all lanes disabled | at most 15% of full-load cell power | 7.74% (4.52 of 58.47 mW) | r11 |
| Power, one lane comparing | at most 35% | 25.00% (14.61 mW) | r11 |
| Flip-flops behind clock gates | at least 90% | 97.89% | r11 |
| SRAM enables of disabled lanes | never | none | r11 |
| Static drop at 1.25 times full load | 2% per rail | VDD 0.73%, VSS 0.65% (top 0.525% and 0.483%, lane 0.058% and 0.036% at full load, times 1.25) | r11 |
| Cells | 14,000 a lane, 11,000 top, about 67,000 | 13,879 and 10,210 synthesized; 62,007 logic cells at all levels | r11 |
| Match units | 8 or 16, nearer 14,000 cells | 16 (13,991 cells; 10,343 at 8) | r01 |
| Channels between lanes | at most 30 um | 27.84 um | r11 floorplan check |
| DRC, LVS, antennas | clean, no waiver | clean at both levels (top: main rules) | r11 |
| Mutants caught, all and control | 85% and 70% | lane 100% and 75%, top 93% and 90% | r11 |
| Coverage, lines and branches | 90% | lane 100% and 99.6%, top 99.3% and 98.9% | r11 |

Figures come from the run named in each row, on commit 007d2c9. Pictures of
the final layouts: `runs/r11_top_final.png` and `runs/r11_lane_final.png`.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels into `build/handoff`, with the power reports by hierarchy and their summary, each level's sign-off report, static IR of each rail at full and 1.25 times full load with drop maps, and the memory BIST, scan shift and reset simulations of the final netlists; it runs none of these reports and fails on one that is missing or was made from other views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks (flat timing, power, netlist simulations, floorplan and TopMetal2 spacing) |

`build/` may be a link to a folder elsewhere. Each stage is redone only when
the content of its inputs changes.
