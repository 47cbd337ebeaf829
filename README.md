# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Routed ifg, SRAM band along the north edge](doc/images/ifg_routed.png)

The picture is the final database of run S5 (see `runs/`), drawn by `make picture` without the supply
straps: the seven SRAMs in a band along the north edge, the logic band below in data-flow order, spectrum
pins on the west edge and detections on the east. `doc/images/ifg_clock.png` shows the clock nets alone,
and `doc/images/ifg_placed.png` the placed database of run P4.

## Status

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel interval | at most 288 cycles | 288 | S5 |
| Latency, last beat to last word | at most 320 cycles | 296 | S5 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.81% and 97.5%; pass | S5 |
| Cells | about 50,000 | 45,634 placed (43,406 at synthesis) | S5 |
| Setup, `func` | slack at least 0 at every corner | +9.6 ps at SS, +234.0 at TT, +286.7 at FF | S5 |
| Hold | slack at least 0 at every corner (5 ps kept for the parent) | `func` +28.5 ps at SS, +15.5 at TT, +5.8 at FF; `shift` +22.3, +8.4, +1.4 | S5 |
| Outline | die area 35,213 to 35,215 um2 | 35,213.97 um2 | S5 |
| Utilization at floorplan | 46% | 45.91% | S5, `make check-utilization` |
| SLVT share | at most 32% | 15.79% of cells | S5, `make check-slvt` |
| Clock insertion, skew | `clk` 350 ps, `clk_axil` 420 ps, skew 80 ps | `clk` 245.6 ps, skew 38.9 (registers), 43.5 (with SRAMs); `clk_axil` 223.0 ps, skew 16.3 (SS) | S5, `make check-clock` |
| Clock pin slew | at most 60 ps at TT | registers 37.2 ps, gates 43.6, SRAMs 25.3 | S5, `make check-clock` |
| Global-route overflow, ranking region above 90% | 0, at most 2% | 0; 0.16% | S5, `make check-congestion` |
| DRC, LVS | clean | 0 violations on the sampled windows; no short or open | S5 |
| Static IR drop | at most 2% per rail | 0.93% VDD, 0.84% VSS | S5 |
| Power at TT, workload | (recorded) | 49.53 mW, 1.07 mW of it leakage | S5 |
| Scan shift, four-state | pass | pass on 8 chains of the final layout; pass | S5 |
| Hand-off SDC against sign-off | within 1 ps | 8 of 8 worst slacks | views of S5, `make check-handoff` |
| LEF and netlist against the layout | agree | pass | views of S5, `make check-views` |
| Liberty against flat timing | within 2 ps | pass at SS, TT and FF, worst 0.06 ps | views of S5, `make check-views` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module a file; `ifg.v` is the top |
| `tb/` | top-level testbench `ifg_tb.sv`, the four-state check, the 128x64 SRAM model |
| `model/` | bit-exact reference model, the case generator and the model's self-test |
| `tests/cases/` | stimulus and expected words for each bench run, written by `model/gen_cases.py` |
| `flow/` | constraints by mode, ORFS synthesis settings, floorplan, power grid, scan, placement, clock-tree, routing, ECO and picture scripts, pin-order file |
| `signoff/` | the specification's limits (`ifg.limits.toml`), the sign-off configuration, own checks, open items |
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
| `make signoff` | every stage to the GDS, the whole `signoff` run with `--record`, and the checks of our own; outside CI, about three hours on four threads. Stages are reused only at the same `NUM_CORES`, which is part of each stage's hash |
| `make views`, `make picture` | the hand-off views of the final layout in `build/flow/views/base/` (see the integration notes), and the pictures in `doc/images/` |
| `make check-views`, `make check-views-selftest`, `make check-handoff` | the view checks against the final layout, their self-test, and the hand-off SDC against sign-off's worst slacks |
| `make check-utilization`, `check-slvt`, `check-congestion`, `check-clock`, `check-scan`, `four-state` | the checks of our own, each on its stage's database (`ODB=` and `SPEF_DIR=` choose others) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is the output folder. The CI script `.ci/run` runs the steps of `make ci` one by one.

## Checks of our own

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss: utilization at the floorplan, SLVT share, global-route overflow and congestion in the
ranking region, clock insertion and skew, the scan shift simulation, and the four-state check.
`make check-selftest` runs each of them on a damaged copy of its input, and each fails there with its
own miss line (`runs/own_checks.rst`).
