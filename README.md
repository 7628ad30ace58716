# Bungay-ED

Bungay-ED is the four-lane user-pattern error detector of a bit error ratio
tester, in IHP SG13G2 at 120 MHz, and also a 133 MHz speed grade of the same
layout. Each lane takes a 64-bit word a cycle from the front end, finds the
stream's position in a user pattern of 512 to 65,536 bits and then compares
every bit, counting bits, bit errors and errored words exactly. A register
port on its own 50 MHz clock carries setup, patterns, counter snapshots and a
double-buffered error-event log. The partition `ed_lane` is placed four times
along the south edge of the top `bungay_ed`.

<img src="runs/r26_lane_eco.png" width="640" alt="ed_lane of release 2.1, the used spare cells and changed nets marked along the register block">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
[doc/interface.rst](doc/interface.rst), the review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration, with every open item in detail,
[doc/integration.rst](doc/integration.rst). Runs are in [runs/](runs/README.rst).

## Status

Release 2.1 is the signed-off release, at 120 and 133 MHz: commit 7374d18,
run r28 (`runs/r26_release_2_1.rst`). It adds the error and loss-of-lock
history flags L_STATUS[10:9] to release 2.0 in metal alone, on 22 spare
cells of each lane. In run r28, a fresh clone of that commit, `make signoff`
gives SIGNOFF PASS for all eight configurations (`ed_lane`, `bungay_ed`,
`ed_lane_133`, `bungay_ed_133` of release 2.0 and `ed_lane_eco`,
`bungay_ed_eco`, `ed_lane_133_eco`, `bungay_ed_133_eco` of release 2.1)
with nothing pending, every project check passes on release 2.1 at both
grades, `signoff run --release` passes on the four ECO configurations, and
`make handoff` hands release 2.1 over. Runs r26 and r27 built the same
layouts; r26 found two faults of the project's scripts (mended in 39b7836
and 0361725) and r27 was cut off. Figures come from run r28.

Closed:

- History flags by metal-only ECO: no cell added, removed, resized or moved; Metal5 and above, and every clock wire, unchanged.
- The top is release 2.0's layout, held to its DEF's md5.
- Every path through an ECO cell keeps release 2.0's worst lane slack at each grade.
- Used spare flops on the scan chains; full load still 638 cycles.
- Spare-cell check on the ECO's list of used cells, with fault cases.
- Release 2.0 still rebuilt and signed off by the same sources.

Open (detail in the integration notes, section Open items):

- Six mutants alive: four in the lane equivalent at its ports, one in the top whose effect the interface leaves free, one killed only by proof; scores above the bars.
- One history-test mutant equivalent at the ports (address bits 1 and 0).
- Top DRC on the kit's main rules only; no metal density check.
- Power and drop are typical-corner estimates.
- Small margins: top hold +0.051 ns, top setup at 7.5 ns +0.082 ns, ECO paths 10 ps over their bars, top utilization 0.3 points under its band.
- Spare reach in the lane's north-east corner about 270 um after the ECO.
- Release 2.0's hand-off top views at typical and fast corners used the lane's slow view; release 2.1's do not.
- Flat clock arrivals: 2,496 of 3,188 port registers equal release 2.0's, the rest up to 7 ps off (coupling).
- The flags' read passes two or three gates after its registers, and the status select has no load to spare.
- The locked `search` test fails in the four-state simulator alone; cause not looked into.
- L_LOSSES bits 10 to 15 and its saturation are shown by proof alone.

## Targets and results

Run r28, both grades on one layout.

| Target | Specification | 120 MHz | 133 MHz |
| --- | --- | --- | --- |
| Setup, slow corner, 5% OCV | slack >= 0 | lane +0.966 ns, top +0.890 ns | lane +0.158 ns, top +0.082 ns |
| Paths through ECO cells | release 2.0's worst lane slack, hold 0.05 ns | setup +0.975 ns, hold +0.108 ns (project check) | setup +0.167 ns, hold +0.108 ns |
| Hold, slow and fast | slack >= 0 | lane +0.110 ns, top +0.051 ns | the same |
| Flat timing, every mode and corner | slack >= 0 | setup +0.890 ns, hold +0.051 ns | setup +0.082 ns, hold +0.051 ns |
| Port registers against mean clock | 3% or 500 ps | lane 0.047 ns, top 0.097 ns, flat 0.127 ns | the same |
| Throughput, four lanes | 256 bits a cycle | 256 | 256 |
| Full search, 65,536 bits | 4,096 cycles | 4,096 | 4,096 |
| Power, lanes disabled | at most 15% of full load | 8.46% | 8.45% |
| Power, one lane comparing | at most 35% | 26.33% | 26.32% |
| Flops behind clock gates | at least 90% | 97.70% (spare flops ungated) | the same |
| Static drop, 1.25x full load, both levels | 2% per rail | VDD 0.76%, VSS 0.68% | VDD 0.84%, VSS 0.75% |
| Outline, die area | 2.5:1; 930,000 and 5,220,000 um2 | 2.500:1; 921,800 and 5,186,031 um2 | the same |
| Utilization | 50% lane, 54% top | 50.8%, 54.7% | the same |
| Frozen (lane) | no cell added, removed, resized, moved | 0 added, removed, resized, moved; 53 nets rerouted on Metal1 to Metal4 | the same |
| Scan chains | 20 ports, within 10% of mean | 635 to 638, full load 638 | the same |
| Cells, all levels | about 67,000 | 65,925 synthesized, the layout's cells unchanged by the ECO | the same |
| DRC, LVS, antennas | clean | clean (top: main rules) | the same |
| Mutants, all and control | 85% and 70% | lane 100% and 80%, top 100% and 90% | the same |
| Coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.3% and 99.0% | the same |

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst); the sign-off
command `signoff` (1.6d) is needed too, and only its SIGNOFF PASS signs a
level off. The kit is expected in `$PDK_ROOT` and the flow platform in
`$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function of all eight configurations, proofs and fault cases, the lane through placement with equivalence, early sign-off (about 25 minutes) |
| `make LEVEL-STAGE` | flow of `ed_lane` or `bungay_ed` up to a stage, `synth` to `final`, `gds`, `views` |
| `make eco` | release 2.1 from release 2.0's final layouts |
| `make signoff` | both releases built, all eight configurations signed off, every check on release 2.1 at both grades; `SIGNOFF_RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | release 2.1's views and reports in `build/handoff` |
| `make flat-timing`, `power-checks`, `sim-checks` | the project's checks; `GRADE=133`, `ECO=1` |
| `make eco-paths`, `eco-probe`, `top-def-check` | the ECO's paths and the top's DEF |

A release is rebuilt from a fresh clone of its commit into an empty build
folder with `make signoff` and `make handoff`: b44b3ea (1.0, run r14),
fe74535 (1.1, r16), 50ba055 (2.0, r24) and 7374d18 (2.1, r28). Release runs
(`signoff run signoff/NAME.toml --release`) follow on the lanes first: for
2.0 on `ed_lane`, `ed_lane_133`, `bungay_ed`, `bungay_ed_133`, for 2.1 on
their `_eco` configurations. `build/` may be a link; a stage is redone only
when its inputs' content changes.
