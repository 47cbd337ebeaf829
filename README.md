# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs at 1.0625 GHz.

![Routed ifg, release 1.0.1](doc/images/ifg_routed.png)

Release 1.0.1, final database of run S5 (`make picture`, supply straps hidden): the SRAM band along
the north edge, the logic below it in data-flow order. Release 1.2 has no signed-off layout yet.

## Status

Release 1.2 is in progress and **not signed off**. It carries release 1.1's function in the RTL and
recovers power at the same clock, outline and pins: each SRAM's clock passes a gate enabled by its
request, the wrappers' read data and eight more rarely loaded register groups are gated, the noise
floor's worst setup path is fixed in the RTL, and hold in `shift` is repaired at FF. The gating plan was
reviewed before its RTL (design review, rows G1 to G10).

The first whole layout (run S7, commit 8bd0fb6) passed every sign-off check but one:
`SIGNOFF FAIL ifg: 27 passed; failed: goals`, because its floorplan still sized the die from the cells
(34,771 um2 against the frozen 35,213). Power was 37.31 mW against at most 42.0 (release 1.1: 49.53).
The floorplan now keeps the frozen outline (commit 87adf38), and an abstract of the placed database of
run S8 equals release 1.1's outline and pins; S8 routed with no violation and had not yet reached sign-off. `signoff/pending` lists
the open items. The RTL of release 1.2 is not yet declared frozen, since no layout of it has signed off.
`make ci` runs each of its steps in full. The placed-design check and the utilization check miss
utilization at the floorplan (45.42% against 46%, listed in `signoff/pending`), since the outline was
fixed; CI counts each as a listed miss only while it fails with exactly that line, and fails on any
other miss or on a pass (`flow/ci.sh`).

Releases 1.1 and 1.0.1 are signed off and are built from their own commits (table below).

## Targets

Figures of release 1.2 so far, from runs F7, S7 and S8 (`runs/release_1_2.rst`). S7 is no release candidate, since its outline missed the goal.

| Target | Specification | Release 1.2 so far | Run |
|---|---|---|---|
| Pixel interval, latency | at most 288 and 320 cycles | 288, 296 | F7 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 99.82% and 97.23%; 30 of 30 and 20 of 20 | F7 |
| Power at TT, workload | at most 42.0 mW | 37.31 mW (1.1: 49.53) | S7 |
| Setup, `func` | at least 0 at every corner | +75.1 ps at SS (1.1: +9.6) | S7 |
| Hold | at least 0 (5 ps kept for the parent) | `func` +6.0, `shift` +2.9 ps at FF | S7 |
| Clock | `clk` 350 ps, skew 80 ps, pin slew 60 ps at TT | 257.2 ps, skew 54.0 (54.0 with SRAMs), slew 41.9 | S7, `make check-clock` |
| Outline | die area 35,213 to 35,215 um2, release 1.1's pins | 34,771 um2 (missed); 35,213.97 um2 and release 1.1's pins in S8's placed database | S7, S8 |
| Utilization at floorplan | 46% | 45.42% (missed, listed) | S8 |
| SLVT share | at most 32% | 13.13% | S7 |
| Overflow, ranking region | 0, at most 2% | 0, 0.21% | S7 |
| DRC, LVS | clean | clean | S7 |
| Static IR drop | at most 2% | 0.89% VDD, 1.05% VSS | S7 |
| Scan shift, four-state | pass | pass | S7 |
| Views against the layout | pass | pass | views of S7 |

## Releases

| Version | Commit | What changed | How to build and sign off |
|---|---|---|---|
| 1.0.1 | c6d0793 | clock tree reworked, Liberty views fixed; RTL, outline and pins of 1.0 | clean checkout of c6d0793: `make signoff`, `make views`, `make check-views check-views-selftest check-handoff`, `signoff run signoff/ifg.toml --release` |
| 1.1 | 867d136 | layout ECO on 1.0.1: no track from a plateau seen while learning (one pin moved) | clean checkout of 867d136: `make signoff` (builds 1.0.1, then the ECO), `make views`, the view checks, `signoff run signoff/ifg_eco.toml --release` |
| 1.2 (in progress) | not released | 1.1's function in the RTL; SRAM and register clock gating; worst setup path fixed in the RTL; hold in `shift` repaired at FF; same outline and pins | mainline: `make signoff`, `make views`, `make check-views check-views-selftest check-handoff`, `make check-lef-pins REFERENCE_LEF=` release 1.1's `ifg.lef` |

`doc/release.rst` gives each release's commands and figures, and what an integrator sees change.

## Use

`signoff` (the installed sign-off command) is a required tool, with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Yosys, Verilator, Icarus Verilog and Python 3. `make ci` is the test command
(`.ci/run` installs what is missing and runs it from a fresh clone): the model self-test and case check, the bench with
coverage and mutants, the four-state check, synthesis through placement, the placed-design check,
`signoff run --early` and the utilization and SLVT checks. `make signoff` rebuilds every stage to the
GDS, runs sign-off with `--record` and the checks of our own (about three hours on four threads;
`NUM_CORES` is part of each stage's hash). `make views` writes the hand-off views, and
`make check-lef-pins REFERENCE_LEF=FILE` compares their abstract's outline and pins with another
release's. `make bench-1.0.1` runs release 1.0.1's RTL on the mainline's bench, where the runs
`learning` and `floor` must fail. The folders are
`rtl/`, `tb/`, `model/`, `tests/cases/`, `flow/`, `signoff/`, `doc/` and `runs/`; `build/` is the output.

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss, and `make check-selftest` shows each of them failing on a damaged input
(`runs/own_checks.rst`).
