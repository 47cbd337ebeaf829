# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Routed ifg, SRAM band along the north edge](doc/images/ifg_routed.png)

The picture is the final database of run S2 (see `runs/`), drawn by `make picture` without the supply
straps: the seven SRAMs in a band along the north edge, the logic band below in data-flow order, spectrum
pins on the west edge and detections on the east. `doc/images/ifg_clock.png` shows the clock nets alone,
and `doc/images/ifg_placed.png` the placed database of run P4.

## Status

**Signed off**: `make signoff` from a clean checkout (run S2, commit a47e7f4) ends in `SIGNOFF PASS`,
and every check of our own passes. The block is flat, so there is one level and no hierarchical timing.
`signoff/pending` is empty. Weaknesses that no check fails, among them a hold margin of 5.1 ps at FF,
are listed under "Known weaknesses" in the design review.

**RTL freeze**: the RTL is frozen at commit daabaa0 (the last change to `rtl/` and `design.json`), and
the outline with it: die 216.648 x 162.540 um (35,213.97 um2), core 211.248 x 157.140 um. A later RTL
change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pixel interval | at most 288 cycles | 288 | run S2, a47e7f4 |
| Latency, last beat to last word | at most 320 cycles | 296 | run S2 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.81% and 97.5%; 30 of 30 and 19 of 20 | run S2 |
| Gate-level runs | every run on both netlists from three random starts and all ones | pass | run S2 |
| Cells | about 50,000 | 51,094 placed (43,406 at synthesis, 40,441 logic cells) | run S2 |
| Setup, `func` | slack at least 0 at every corner | +26.5 ps at SS, +218.4 at TT, +272.9 at FF | run S2 |
| Hold | slack at least 0 at every corner | +25.1 ps at SS, +12.9 at TT, +5.1 at FF | run S2 |
| Utilization at floorplan | 46% | 45.91% | run S2, `make check-utilization` |
| SLVT share | at most 32% | 14.08% of cells | run S2, `make check-slvt` |
| Outline | 4:3, fixed at RTL freeze | die 216.648 x 162.540 um, core 211.248 x 157.140 um | frozen at daabaa0 |
| Clock insertion, skew | `clk` 350 ps, `clk_axil` 420 ps, skew 80 ps, every corner | `clk` 264.3 ps, skew 66.3; `clk_axil` 233.9 ps, skew 47.9 (SS, the worst corner) | run S2, `make check-clock` |
| Register clock pin slew | at most 60 ps | 50.6 ps at TT | run S2 |
| Global-route overflow, ranking region above 90% | 0, at most 2% | 0; 0.35% | run S2, `make check-congestion` |
| DRC, LVS | clean | 0 violations; no short or open | run S2 |
| Static IR drop | at most 2% per rail | 0.92% VDD, 0.84% VSS | run S2 |
| Power at TT, workload | (recorded) | 49.96 mW | run S2 |
| Scan shift, four-state | pass | pass on 8 chains of the final netlist; pass | run S2 |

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
| `make signoff` | every stage to the GDS, the whole `signoff` run with `--record`, and the checks of our own; outside CI, about two hours on four threads |
| `make views`, `make picture` | the hand-off views of the final layout in `build/flow/views/base/` (see the integration notes), and the pictures in `doc/images/` |
| `make check-utilization`, `check-slvt`, `check-congestion`, `check-clock`, `check-scan`, `four-state` | the checks of our own, each on its stage's database (`ODB=` and `SPEF_DIR=` choose others) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is the output folder. The CI script `.ci/run` runs the steps of `make ci` one by one.

## Checks of our own

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss: utilization at the floorplan, SLVT share, global-route overflow and congestion in the
ranking region, clock insertion and skew, the scan shift simulation, and the four-state check.
`make check-selftest` runs each of them on a damaged copy of its input, and each fails there with its
own miss line (`runs/own_checks.rst`).
