# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Routed ifg, release 1.2](doc/images/ifg_routed.png)

Release 1.2, final database of run S11 (`make picture`, supply straps hidden): the SRAM band along the
north edge, the logic below it in data-flow order. `doc/images/ifg_clock.png` shows its clock nets.

## Status

**Release 1.2** is signed off: `make signoff` from a clean checkout of commit 1ab03a1, which built every
stage on an empty build folder (run S11), ended in `SIGNOFF PASS ifg: 28 passed`, and every check of
our own passed but the listed miss below. The views and their checks pass on its layout. At the release
commit 3b96b47, `make signoff`, `make views`, the view checks, the release run
(`SIGNOFF PASS ifg: 29 passed`) and CI from a fresh clone passed again (run S12). It carries release
1.1's function in the RTL and draws 37.49 mW at TT on the workload run, against 49.53 mW for release 1.1, at the same clock, outline, pin positions and pin order, so it replaces
release 1.1 in the parent without a change there. Each SRAM's clock passes a gate enabled by its
request, the wrappers' read data and eight more rarely loaded register groups are gated, the worst setup
path of release 1.0.1 is fixed in the RTL, and hold in `shift` is repaired at FF.

One target is missed and listed in `signoff/pending`: utilization at the floorplan is 45.42% against
the starting 46%, because the outline of release 1.1 is kept while the gates removed logic. CI and
`make signoff` count it as a listed miss only while it fails with exactly that figure. The abstract's pins
and outline were compared with an abstract of release 1.1's rebuilt floorplan database, not with the
abstract of release 1.1's final layout, whose rebuild did not fit in the time of run S11
(`runs/release_1_2.rst`, "Views and pins of S11").

**RTL freeze**: release 1.2's RTL is frozen at commit 8bd0fb6, the last change to `rtl/` and
`design.json`, with the outline of release 1.0: die 216.648 x 162.540 um (35,213.97 um2), core
211.248 x 157.140 um.

## Targets

Release 1.2's figures. F7 is the function run on commit 8bd0fb6; S11 is `make signoff` from a clean
checkout, which built every stage; the views and their checks ran on S11's layout (`runs/release_1_2.rst`).

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Pixel interval, latency | at most 288 and 320 cycles | 288, 296 | S11 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 99.82% and 97.23%; 30 of 30 and 20 of 20 | F7 |
| Power at TT, workload | at most 42.0 mW | 37.49 mW (1.1: 49.53) | S11 |
| Setup, `func` | at least 0 at every corner | +118.3 ps at SS, +246.6 at TT, +307.8 at FF | S11 |
| Hold | at least 0 at every corner (5 ps kept for the parent) | `func` +26.0, +15.0, +6.0 ps; `shift` +25.1, +12.0, +6.0 (SS, TT, FF) | S11 |
| Clock | `clk` 350 ps, `clk_axil` 420 ps, skew 80 ps, pin slew 60 ps at TT | `clk` 282.7 ps, skew 62.9 (71.5 with SRAMs); `clk_axil` 237.1 ps; slew 50.8 (registers), 53.7 (gates), 34.3 (SRAMs) | S11, `make check-clock` |
| Outline and pins | die area 35,213 to 35,215 um2; release 1.1's pins | 35,213.97 um2; outline and 454 pins equal those of release 1.1's rebuilt floorplan | S11, `make check-lef-pins` |
| Utilization at floorplan | 46% | 45.42% (missed, listed) | S11 |
| Cells | about 50,000 | 44,296 placed (41,945 at synthesis), 7,010.5 um2 | S11 |
| SLVT share | at most 32% | 13.21% | S11 |
| Overflow, ranking region | 0, at most 2% | 0, 0.59% | S11 |
| DRC, LVS, antenna | clean | clean | S11 |
| Static IR drop | at most 2% | 1.04% VDD, 0.73% VSS | S11 |
| Scan shift, four-state | pass | pass | S11 |
| Views against the layout | pass | Liberty within 0.10 ps; abstract, netlist, hand-off SDCs (8 of 8) pass; self-test 16 of 16 | views of S11 |

## Releases

| Version | Commit | What changed | How to build and sign off (clean checkout of the commit) |
|---|---|---|---|
| 1.0.1 | c6d0793 | clock tree reworked, Liberty views fixed; RTL, outline and pins of 1.0 | `make signoff`, `make views`, `make check-views check-views-selftest check-handoff`, `signoff run signoff/ifg.toml --release` |
| 1.1 | 867d136 | layout ECO on 1.0.1: no track from a plateau seen while learning (one pin moved) | `make signoff` (builds 1.0.1, then the ECO), `make views`, the view checks, `signoff run signoff/ifg_eco.toml --release` |
| 1.2 | 3b96b47 | 1.1's function in the RTL; SRAM and register clock gating; 37.49 mW; same outline and pins | `make signoff`, `make views`, `make check-views check-views-selftest check-handoff`, `make check-lef-pins REFERENCE_LEF=` release 1.1's `ifg.lef`, `signoff run signoff/ifg.toml --release` |

Sign-off's lock item also wants the limits of the 1.25 GHz grade (`signoff/ifg_1250mhz.limits.toml`),
which commits before release 2.0 do not have: copy the locked files into such a checkout, uncommitted,
before signing it off. Its configurations do not read the new file.

`doc/release.rst` gives each release's figures and what an integrator sees change; `doc/integration.rst`
is the integration note.

## Use

`signoff` (the installed sign-off command) is a required tool, with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Yosys, Verilator, Icarus Verilog and Python 3. `make ci` is the test command
(`.ci/run` installs what is missing and runs it from a fresh clone): the model self-test, the bench with
coverage and mutants, the four-state check, synthesis through placement, the placed-design check,
`signoff run --early` and the utilization and SLVT checks. `make signoff` rebuilds every stage to the
GDS, runs sign-off with `--record` and the checks of our own (about three hours on four threads;
`NUM_CORES` is part of each stage's hash). `make views` writes the hand-off views. The folders are
`rtl/`, `tb/`, `model/`, `tests/cases/`, `flow/`, `signoff/`, `doc/` and `runs/`; `build/` is the output.

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss, and `make check-selftest` shows each of them failing on a damaged input
(`runs/own_checks.rst`).
