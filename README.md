# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Placed ifg, SRAM band along the north edge](doc/images/ifg_placed.png)

The picture is the placed database of run P4 (see `runs/`): the seven SRAMs in a band along the north
edge, the logic band below in data-flow order, spectrum pins on the west edge and detections on the east.

## Status

The RTL, the reference model, the testbench and the flow through placement and the clock tree are in
place. The design is **not signed off**: detailed routing, the GDS and the whole `signoff` run have not
been made yet, so the layout, timing and drop checks are open. `signoff/pending` lists every open item.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pixel interval | at most 288 cycles | 288 | bench workload, `--only bench`, ea21162 |
| Latency, last beat to last word | at most 320 cycles | 296 | bench workload, ea21162 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; pass; 30 of 30 and 19 of 20 | `signoff run --only design,bench,coverage,mutants`, daabaa0 |
| Placed cells (PEAKS 6) | about 50,000 | 42,458 (43,413 at synthesis) | run P5, e8630e8 |
| Setup at SS, placed, `func`, ideal clocks | WNS at least -47 ps | +87.0 ps, TNS 0 | runs P4 (c32287c) and P5 |
| Utilization at floorplan | 46% | 45.91% | run P4, `make check-utilization` |
| SLVT share, placed | at most 32% | 15.47% | run P4, `make check-slvt` |
| Outline | 4:3, fixed at RTL freeze | die 216.648 x 162.540 um, core 211.248 x 157.140 um | run P4, not yet frozen |
| Clock insertion, skew | 350 ps, 420 ps, 80 ps | clk 343 ps, clk_axil 295 ps, skew 54 ps at SS, placement parasitics only | run C1, 6703fef; routed figures open |
| Global-route overflow, ranking region above 90% | 0, at most 2% | overflow 0; region share not yet measured | run C1; open |
| Static IR drop | at most 2% per rail | not measured | open |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module a file; `ifg.v` is the top |
| `tb/` | top-level testbench `ifg_tb.sv`, the four-state check, the 128x64 SRAM model |
| `model/` | bit-exact reference model, the case generator and the model's self-test |
| `tests/cases/` | stimulus and expected words for each bench run, written by `model/gen_cases.py` |
| `flow/` | constraints by mode, ORFS synthesis settings, floorplan, power grid, scan, placement and clock-tree scripts, pin-order file |
| `signoff/` | the specification's limits (`ifg.limits.toml`), the sign-off configuration, own checks, open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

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
| `make check-utilization`, `check-slvt`, `check-congestion`, `check-clock`, `check-scan`, `four-state` | the checks of our own, each on its stage's database (`ODB=` and `SPEF_DIR=` choose others) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is the output folder. The CI script `.ci/run` runs the steps of `make ci` one by one.

## Checks of our own

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss: utilization at the floorplan, SLVT share, global-route overflow and congestion in the
ranking region, clock insertion and skew, the scan shift simulation, and the four-state check. Each was
seen to fail once on a damaged input.
