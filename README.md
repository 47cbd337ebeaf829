# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Routed ifg, SRAM band along the north edge](doc/images/ifg_routed.png)

The picture is the final database of run S4 (see `runs/`), drawn by `make picture` without the supply
straps: the seven SRAMs in a band along the north edge, the logic band below in data-flow order, spectrum
pins on the west edge and detections on the east. `doc/images/ifg_clock.png` shows the clock nets alone,
and `doc/images/ifg_placed.png` the placed database of run P4.

## Status

**Release 1.0** is the layout of run S4 at commit 77edbdc, with its views and checks at edc748d (`doc/release.rst`); the release run there gives `SIGNOFF PASS` (29 passed) and CI passes. `make signoff` from a clean
checkout of that commit ends in `SIGNOFF PASS` with every check of our own passing, the outline goal
included. `signoff/pending` is empty. Open: the Liberty views fail our own view check (no `clk_axil`
arcs, setup and hold without the SDC's derates, clock-to-output 6 to 14 ps above flat timing), so an
integrator should time the block flat or with margin until they are fixed (`runs/views.rst`). The other
weaknesses, among them 6.1 ps of hold at FF and 77.5 ps of `clk` skew against 80, are listed under
"Known weaknesses" in the design review.

**RTL freeze**: the RTL is frozen at commit daabaa0 (the last change to `rtl/` and `design.json`), and
the outline with it: die 216.648 x 162.540 um (35,213.97 um2), core 211.248 x 157.140 um.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel interval | at most 288 cycles | 288 | S4 |
| Latency, last beat to last word | at most 320 cycles | 296 | S4 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.81% and 97.5%; pass | S4 |
| Cells | about 50,000 | 45,766 placed (43,406 at synthesis) | S4 |
| Setup, `func` | slack at least 0 at every corner | +32.2 ps at SS, +236.3 at TT, +287.2 at FF | S4 |
| Hold | slack at least 0 at every corner (5 ps kept for the parent) | +30.2 ps at SS, +16.5 at TT, +6.1 at FF, both modes | S4 |
| Outline | die area 35,213 to 35,215 um2 | 35,213.97 um2 | S4 |
| Utilization at floorplan | 46% | 45.91% | S4, `make check-utilization` |
| SLVT share | at most 32% | 15.75% of cells | S4, `make check-slvt` |
| Clock insertion, skew | `clk` 350 ps, `clk_axil` 420 ps, skew 80 ps | `clk` 276.5 ps, skew 77.5; `clk_axil` 231.5 ps, skew 48.6 (SS) | S4, `make check-clock` |
| Clock pin slew | at most 60 ps at TT | registers 37.4 ps, gates 42.6, SRAMs 25.3 | S4, `make check-clock` |
| Global-route overflow, ranking region above 90% | 0, at most 2% | 0; 0.17% | S4, `make check-congestion` |
| DRC, LVS | clean | 0 violations on the sampled windows; no short or open | S4 |
| Static IR drop | at most 2% per rail | 0.93% VDD, 0.84% VSS | S4 |
| Power at TT, workload | (recorded) | 49.54 mW, 1.07 mW of it leakage | S4 |
| Scan shift, four-state | pass | pass on 8 chains of the final layout; pass | S4 |
| Hand-off SDC against sign-off | within 1 ps | 8 of 8 worst slacks | views of S4, `make check-handoff` |
| LEF and netlist against the layout | agree | pass | views of S4, `make check-views` |
| Liberty against flat timing | within 2 ps | fail (see Status) | views of S4, `make check-views` |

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
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, synthesis through placement, the placed-design check, `signoff run --early` on the placed database, utilization and SLVT share |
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
