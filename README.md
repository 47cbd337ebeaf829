# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Routed ifg, SRAM band along the north edge](doc/images/ifg_routed.png)

The picture is the final database of run S5 (see `runs/`, release 1.0.1), drawn by `make picture` without
the supply straps: the seven SRAMs in a band along the north edge, the logic band below in data-flow order, spectrum
pins on the west edge and detections on the east. `doc/images/ifg_clock.png` shows the clock nets alone,
and `doc/images/ifg_placed.png` the placed database of run P4.

## Status

**Release 1.1** is release 1.0.1's layout with one functional change made by a layout ECO: a chirp's
plateau is no track measurement while the chirp's new learning bit is set (*Interface of the spectral
interference gate*, "Foreign-chirp detector"), which closes the known weakness of tracks that masked
targets after the floor had converged (design review, row L16). The frozen RTL and flow still build
release 1.0.1; the change is `eco/track_measure.patch` on a copy of the tree, and the ECO is
`eco/track_measure_eco.tcl` on release 1.0.1's final database. It moves one input pin to an existing
net: no cell is added, removed, resized or moved, and two nets are routed again (the router also moved
six clock nets near their pins). `make signoff` from a clean checkout of commit d91f6fc built both
layouts and gave `SIGNOFF PASS ifg: 28 passed` for release 1.0.1 and `SIGNOFF PASS ifg_eco: 29 passed`
for release 1.1, whose `[frozen]` table keeps the ports, pins, pin order, outline, clock tree, placement
and base layers, and every check of our own passed on both (run S6, `runs/release_1_1.rst`). The new
bench run `learning` fails on the frozen RTL and passes on the patched RTL. For an integrator, release 1.1
is a metal-only change with the same pins and outline (`doc/release.rst`). The release commit is 867d136;
`signoff run signoff/ifg_eco.toml --release` there gave `SIGNOFF PASS ifg_eco: 30 passed` with the record
compared, and CI passed from a fresh clone of it.

**Release 1.0.1** is the layout of run S5, built and signed off by `make signoff` from a clean checkout of
commit 3d73d62, with the views of `make views` in the same checkout (`doc/release.rst`). Sign-off gives
`SIGNOFF PASS` (28 passed) and every check of our own passes, the outline goal included. The view checks
pass: Liberty at SS and FF within 2 ps of flat timing, the abstract and the netlist against the layout,
and the hand-off SDCs against sign-off's worst slacks. `signoff/pending` is empty. Against release 1.0,
the clock tree was reworked (`clk` skew 38.9 ps at SS against 81.3 by the same measure) and the Liberty
views were fixed. The RTL, outline and pins are those of release 1.0.

The margins are thinner than in release 1.0: setup +9.6 ps at SS and hold +1.4 ps at FF in `shift`, on
the AXI4-Lite inputs, under the 5 ps kept for flat timing at the parent. These and the other weaknesses
are listed under "Known weaknesses" in the design review.

**RTL freeze**: the RTL is frozen at commit daabaa0 (the last change to `rtl/` and `design.json`), and
the outline with it: die 216.648 x 162.540 um (35,213.97 um2), core 211.248 x 157.140 um.

Figures of release 1.0.1 come from run S5, which run S6 repeated exactly. Where release 1.1 (run E1,
signed off in run S6) differs, its figure follows after "1.1:".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel interval | at most 288 cycles | 288 | S5 |
| Latency, last beat to last word | at most 320 cycles | 296 | S5 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.81% and 97.5%; pass (1.1: 12 runs with `learning`, the same coverage and mutant figures) | S5, S6 |
| Cells | about 50,000 | 45,634 placed (43,406 at synthesis) | S5 |
| Setup, `func` | slack at least 0 at every corner | +9.6 ps at SS, +234.0 at TT, +286.7 at FF (1.1: +9.6, +235.5, +286.0) | S5, S6 |
| Hold | slack at least 0 at every corner (5 ps kept for the parent) | `func` +28.5 ps at SS, +15.5 at TT, +5.8 at FF; `shift` +22.3, +8.4, +1.4 (1.1: `shift` +23.2, +8.8, +1.9) | S5, S6 |
| Outline | die area 35,213 to 35,215 um2 | 35,213.97 um2 (1.1: frozen) | S5, S6 |
| Utilization at floorplan | 46% | 45.91% | S5, `make check-utilization` |
| SLVT share | at most 32% | 15.79% of cells | S5, `make check-slvt` |
| Clock insertion, skew | `clk` 350 ps, `clk_axil` 420 ps, skew 80 ps | `clk` 245.6 ps, skew 38.9 (registers), 43.5 (with SRAMs); `clk_axil` 223.0 ps, skew 16.3 (SS) (1.1: `clk_axil` 222.9 ps) | S5, S6, `make check-clock` |
| Clock pin slew | at most 60 ps at TT | registers 37.2 ps, gates 43.6, SRAMs 25.3 | S5, `make check-clock` |
| Global-route overflow, ranking region above 90% | 0, at most 2% | 0; 0.16% (1.1: 0; 0.08% in the ECO's incremental global route) | S5, S6, `make check-congestion` |
| DRC, LVS | clean | 0 violations on the sampled windows; no short or open | S5 |
| Static IR drop | at most 2% per rail | 0.93% VDD, 0.84% VSS | S5 |
| Power at TT, workload | (recorded) | 49.53 mW, 1.07 mW of it leakage | S5 |
| Scan shift, four-state | pass | pass on 8 chains of the final layout; pass | S5 |
| ECO of release 1.1 | goals set before the ECO: 0 cells added, removed, resized or moved; at most 12 nets routed again | 0, 0, 0, 0; 8 nets (2 changed, 6 clock nets moved by the router); `[frozen]` 7 of 7 | S6 |
| Hand-off SDC against sign-off | within 1 ps | 8 of 8 worst slacks (1.1: 8 of 8) | views of S5 and E1, `make check-handoff` |
| LEF and netlist against the layout | agree | pass (1.1: pass, the same LEF) | views of S5 and E1, `make check-views` |
| Liberty against flat timing | within 2 ps | pass at SS, TT and FF, worst 0.06 ps (1.1: the same) | views of S5 and E1, `make check-views` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module a file; `ifg.v` is the top |
| `tb/` | top-level testbench `ifg_tb.sv`, the four-state check, the 128x64 SRAM model |
| `model/` | bit-exact reference model, the case generator and the model's self-test |
| `tests/cases/` | stimulus and expected words for each bench run, written by `model/gen_cases.py` |
| `flow/` | constraints by mode, ORFS synthesis settings, floorplan, power grid, scan, placement, clock-tree, routing, ECO and picture scripts, pin-order file |
| `eco/` | release 1.1: the patch of its RTL, model and tests (`track_measure.patch`), the layout ECO and its hold stage, its make targets (`eco.mk`) and picture script |
| `signoff/` | the specification's limits (`ifg.limits.toml`), the sign-off configurations of release 1.0.1 (`ifg.toml`) and 1.1 (`ifg_eco.toml`), own checks, open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote |

## Use

`signoff` (the installed sign-off command) is a required tool, with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Yosys, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the model self-test and bench of release 1.1 on the patched copy (`make eco-model-test eco-bench`), synthesis through placement, the placed-design check, `signoff run --early` on the placed database, utilization and SLVT share |
| `make bench` | `signoff run signoff/ifg.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make gds` | the flow stages; each is redone when its inputs' content changes |
| `make check-placed`, `make early` | the floorplan and scan targets, and the constraints, on the placed database |
| `make signoff` | every stage to the GDS, the whole `signoff` run with `--record`, and the checks of our own, for release 1.0.1; then the same for release 1.1 (`make signoff-1.1`: the layout ECO, `signoff run signoff/ifg_eco.toml --record` and the checks of our own on the ECO layout); outside CI, about four hours on four threads. Stages are reused only at the same `NUM_CORES`, which is part of each stage's hash |
| `make eco-layout`, `make eco-synth` | the layout ECO of release 1.1 on the final database of release 1.0.1 (`eco/track_measure_eco.tcl`, extraction, `eco/track_measure_hold.tcl`, GDS), and the patched RTL synthesized for equivalence |
| `make eco-src`, `eco-model-test`, `eco-bench`, `eco-function`, `eco-four-state`, `eco-bench-frozen` | the patched copy of release 1.1 in `build/eco/src` (`eco/track_measure.patch`), its model test, bench, coverage and mutants, four-state check, and the patched bench on the frozen RTL, which fails the runs `learning` and `floor` |
| `make views`, `make picture`, `make picture-1.1` | the hand-off views of both final layouts, release 1.0.1's in `build/flow/views/base/` and release 1.1's in `build/flow/views/base-1.1/` (see the integration notes); the pictures in `doc/images/` |
| `make check-views`, `make check-views-selftest`, `make check-handoff` | for both releases, the view checks against the final layout, their self-test, and the hand-off SDC against sign-off's worst slacks; the targets ending in `-1.1` do release 1.1 alone |
| `make check-utilization`, `check-slvt`, `check-congestion`, `check-clock`, `check-scan`, `four-state` | the checks of our own, each on its stage's database (`ODB=` and `SPEF_DIR=` choose others) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is the output folder. The CI script `.ci/run` runs the steps of `make ci` one by one.

## Checks of our own

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss: utilization at the floorplan, SLVT share, global-route overflow and congestion in the
ranking region, clock insertion and skew, the scan shift simulation, and the four-state check.
`make check-selftest` runs each of them on a damaged copy of its input, and each fails there with its
own miss line (`runs/own_checks.rst`).
