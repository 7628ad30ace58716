# Bungay-ED

Bungay-ED is the four-lane user-pattern error detector of a bit error ratio
tester, in IHP SG13G2 at 120 MHz, and also a 133 MHz speed grade of the same
layout. Each lane takes a 64-bit word a cycle from the front end, finds the
stream's position in a user pattern of 512 to 65,536 bits and then compares
every bit, counting bits, bit errors and errored words exactly. A register
port on its own 50 MHz clock carries setup, patterns, counter snapshots and a
double-buffered error-event log. The partition `ed_lane` is placed four times
along the south edge of the top `bungay_ed`.

<img src="runs/r35_top_final.png" width="640" alt="bungay_ed of release 3.1: the four lanes along the south edge, the log banks and the top's logic above them">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
[doc/interface.rst](doc/interface.rst), the review [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration, with every open item in detail,
[doc/integration.rst](doc/integration.rst). Runs are in [runs/](runs/README.rst).

## Status

Release 3.1 is the signed-off release, at 120 and 133 MHz: commit 0115a3f,
run r35 (`runs/r35_release_3_1.rst`). It is release 3.0 with two faults of
the top's register port mended in the RTL, the top laid out again by the
same scripts, and a check of the reset tree under the `rst_core_n` minimum.
The lane is release 3.0's layout byte for byte (final DEF 36a414f8). In run
r35, a fresh clone of that commit, `make signoff` gives SIGNOFF PASS for
`ed_lane`, `bungay_ed`, `ed_lane_133` and `bungay_ed_133` with nothing
pending, `signoff run --release` passes on the four, and `make handoff`
hands release 3.1 over. Every project check passes at both grades but one
step, the gate proofs' fault cases at 133 MHz, where the check missed a
base-case trace that the prover had not tabled; with the check mended in
fecafae it passes. Figures come from run r35.

Closed:

- BIST entry waits while the crossing's core side takes a request, so no lane window access starts in the first cycle of BIST mode; the test `bist_entry_take` fails without the mend and passes with it.
- REG_STATUS reads core ready in the first `clk_reg` cycle after `rst_reg_n` and for a request held across it, within three cycles of the reset's end; the test `reg_reset_status` fails without the mend and passes with it.
- The reset tree under the `rst_core_n` minimum is measured on the final layout (`make reset-ack`): 3.43 ns, against 6 ns allowed at 133 MHz and 10.66 ns at 120 MHz, so six cycles stay the minimum with 2.57 and 7.24 ns to spare.
- Idle power: lanes disabled 35.1% and 35.2% below release 2.1 at 120 and 133 MHz; one lane and full load below it too.
- Coarse gates proven: no register of a gated unit changes while its gate is closed, all inputs free; each term's removal fails.
- Ports, pins, outlines, SRAM places, taps and scan ports equal release 2.1's, item by item.
- Four-state run of the locked tests: every run passes at both grades with no listed miss.
- Scan capture timed flat on the final netlists.

Open (detail in the integration notes, section Open items):

- The tests of the two mends are a patch of the locked testbench (`tests/cases/top_port_faults.patch`, `make top-port-faults`) that the lock has not taken. The BIST-entry fault shows no symptom at the ports, so its test rests on the RTL's `enable_steady` assertion.
- Seven sign-off mutants alive. In the lane, three of release 3.0's four that are equivalent at its ports, and the floor of `legal_length` stuck at 1, which the depth patch's `long_patterns` test catches. In the top, release 3.0's two (one whose effect the interface leaves free, one killed only by proof) and, new in its draw, the ready-valid synchronizer's first stage stuck at 1, which the patch's `reg_reset_status` catches (`make top-port-faults-mutant`).
- Coarse gates' hand mutants alive: 8 enables stuck at 1 (power alone), 8 reset terms, 4 terms that others cover, and 3 log terms shown equivalent by reading, not by proof.
- Top DRC on the kit's main rules only; no metal density check.
- Power and drop are typical-corner estimates.
- Small margins: the top's `clk_core` port registers within 0.479 ns of 0.5 ns of their mean clock (the log bank 0 capture registers, delayed by five buffers to meet the bank's read); top utilization 54.9% in the band up to 55%; top setup at 7.5 ns +0.111 ns.
- The top's spare flops are its largest idle load.
- L_LOSSES bits 10 to 15 and its saturation are shown by proof alone.

## Release 4.0, the long-pattern configuration

Release 4.0 is a second memory configuration of the same design for longer
user patterns: `ed_lane_128k` and `bungay_ed_128k`, with 1024x64 pattern
banks behind `ed_sram_1024x64`, lengths of 512 to 131,072 bits, at 120 MHz
only. It is being built; release 3.1 is the signed-off release, and with
the default bank depth main's RTL is release 3.1's: the lane synthesizes to
release 3.0's netlist byte for byte (bffa3dfb) and the top to release 3.1's
(899a7d0a). The long-pattern top takes the mended register port as it
stands, in CI's bench, proofs and early sign-off.

Done:

- Specification and interface of the configuration, written ahead of its RTL; the design review's rows R32 to R40.
- RTL with the bank depth as a parameter; the coarse gates' proofs and their fault cases at the widths of both configurations.
- Model and testbench by bank depth as a patch for the lock, `tests/cases/bank_depth.patch`: on release 3.0's RTL at both grades every locked run passes with logs equal to the locked bench's, and on the long-pattern RTL every run passes in both simulators but one listed miss (run r33). The search sweeps a 131,072-bit pattern in 8,192 cycles.
- Mutants and coverage of the long-pattern RTL through both patches on a copy (run r33, no sign-off): lane 100% and 85%, top 100% and 90%, with release 3.0's control survivors only.
- Placed trial of both levels (run r32): 14,132 and 9,817 cells synthesized (planned 14,100 and 9,800); lane 929.76 x 1,234.80 um at 50.0%, top 3,881.28 x 1,583.82 um (2.451:1) at 54.1%; worst setup at the tree stage +0.369 ns in the lane and +0.002 ns in the top; the banks' reads +0.50 and +0.54 ns with their designed early clock (0.6 ns).
- CI in six groups side by side (top, lane, proofs, gates, gates of the long-pattern configuration, layout) with each step's time printed: 34 steps in 669 s on a clean clone of b256d18.

Open:

- The lock has not taken the depth patch, so the configuration's bench cannot run in its sign-off; layout, sign-off and hand-off wait for it.
- A second harness fault of the locked `search` test, met on the long-pattern RTL in the sign-off simulator, is listed as a miss there; its fix for the lock is `tests/cases/search_verify_words.patch`.
- In main the lane's mutant draw differs from release 3.0's: the floor of `legal_length` stuck at 1 survives the locked bench in place of `flush_search` stuck at 0, and the depth patch's `long_patterns` test catches it.
- The trial's top routed at 54.9% of its band's 55%; the layout takes the measured growth into the outline.

## Targets and results

Run r35, both grades on one layout; release 2.1 (run r28) or release 3.0
(run r30) in brackets where named.

| Target | Specification | 120 MHz | 133 MHz |
| --- | --- | --- | --- |
| Lanes disabled, standard cells | 3.0: at least 25% below 2.1 (5.1544 / 5.7160 mW) | 3.3467 mW, -35.1% | 3.7061 mW, -35.2% |
| Lanes disabled, share of full load | at most 15% | 5.62% (2.1: 8.46%) | 5.60% (2.1: 8.45%) |
| One lane comparing | at most 35%, no more mW than 2.1 | 25.18%, 14.9984 mW (2.1: 16.0355) | 25.17%, 16.6534 mW (2.1: 17.8064) |
| Full load, standard cells | no more than 2.1 | 59.5623 mW (2.1: 60.8975) | 66.1615 mW (2.1: 67.6451) |
| Flops behind clock gates | at least 90% | 99.32% (2.1: 97.70%) | the same |
| Setup, slow corner, 5% OCV | slack >= 0, at most 0.05 ns below 2.1 | lane +0.984 ns, top +0.919 ns (3.0: +0.963) | lane +0.176 ns, top +0.111 ns (3.0: +0.155) |
| Hold, slow and fast | slack >= 0, at most 0.05 ns below 2.1 | lane +0.100 ns, top +0.090 ns | the same |
| Flat timing, every mode and corner | slack >= 0 | setup +0.919 ns, hold +0.090 ns | setup +0.111 ns, hold +0.090 ns |
| Port registers against mean clock | 500 ps | lane 0.080 ns, top and flat 0.479 ns (3.0: 0.252) | the same |
| `rst_core_n` reset tree to the acknowledgement | below 10.66 ns (120), 6 ns (133) | 3.43 ns | 3.43 ns |
| Coarse gates' enables at 7.5 ns | setup >= 0 | +3.67 to +4.80 ns | the same |
| Scan capture, flat, 40 ns | slack >= 0 | setup +25.80 ns, hold +0.095 ns (fast) | the same |
| Throughput, four lanes | 256 bits a cycle | 256 | 256 |
| Full search, 65,536 bits | 4,096 cycles | 4,096 | 4,096 |
| Static drop, 1.25x full load, both levels | 2% per rail | VDD 0.7499%, VSS 0.6643% | VDD 0.8331%, VSS 0.7380% |
| Outline, die area | 2.5:1; 930,000 and 5,220,000 um2 | release 2.1's (2.500:1; 921,800 and 5,186,031 um2) | the same |
| Utilization | bands 49 to 51%, 53 to 55% | lane 50.6%, top 54.9% (3.0: 54.5%) | the same |
| Spare cells | about 1%, 140 um | lane 1.10%, 139.0 um; top 1.06%, 133.4 um | the same |
| Scan chains | 20 ports, within 10% of mean | 634 to 636, full load 636 | the same |
| Cells, all levels | about 67,000 | 65,379 synthesized | the same |
| DRC, LVS, antennas | clean | clean (top: main rules) | the same |
| Mutants, all and control | 85% and 70% | lane 100% and 80%, top 96.7% and 90% | the same |
| Coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.2% and 98.8% | the same |

## Building and testing

The tools are named in [tools/README.rst](tools/README.rst); the sign-off
command `signoff` (1.6d) is needed too, and only its SIGNOFF PASS signs a
level off. The kit is expected in `$PDK_ROOT` and the flow platform in
`$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function of release 3.1's four configurations and of the long-pattern RTL, the register-port tests through their patch, proofs at both widths, directed tests, fault cases, the lane placed with equivalence, early sign-off of every level (10 to 13 minutes) |
| `make LEVEL-STAGE` | flow of `ed_lane`, `bungay_ed`, `ed_lane_128k` or `bungay_ed_128k` up to a stage, `synth` to `final`, `gds`, `views` |
| `make signoff` | both levels built, all four configurations signed off, every project check at both grades; `SIGNOFF_RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | release 3.1's views and reports in `build/handoff` |
| `make flat-timing`, `capture-timing`, `power-checks`, `power-breakdown`, `sim-checks`, `four-state`, `gate-proof`, `gate-tests`, `gate-mutants`, `pin-views-check`, `bank-depth` | project checks; `GRADE=133` for 133 MHz |
| `make bank-timing`, `floorplan-128k-fault` | the long-pattern lane's bank reads and inputs, and its floorplan items' fault cases |

A release is rebuilt from a fresh clone of its commit into an empty build
folder with `make signoff` and `make handoff`: b44b3ea (1.0, run r14),
fe74535 (1.1, r16), 50ba055 (2.0, r24), 7374d18 (2.1, r28), c581e33 (3.0,
r30), 0115a3f (3.1, r35). Release runs (`signoff run signoff/NAME.toml --release`) follow, lanes
first, on each level's configurations (for 2.1 the `_eco` ones). Release
2.1's ECO scripts and patches are kept in `eco/`, outside the build and CI;
they run at 7374d18. Release 3.1 needed no ECO. `build/` may be a link; a stage is redone only when
its inputs' content changes.
