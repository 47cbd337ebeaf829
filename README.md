# ifg: spectral interference gate

`ifg` is the spectral interference gate of an FMCW lidar receiver. It takes beat spectra for 64
channels from the FFT block, learns a noise floor for each channel and sub-band, finds and tracks the
plateaus that foreign chirps leave, masks them, and sends the strongest remaining peaks as range and
velocity detections. It is hardened on ASAP7 as one flat macro with seven SRAMs. Release 2.0 adds a
1.25 GHz grade on release 1.2's outline and pins, and one layout is signed off at 1.25 GHz and at
1.0625 GHz.

![Routed ifg, run C4](doc/images/ifg_routed.png)

The mainline's layout, the final database of run C4 (`make picture`, supply straps hidden):
the SRAM band along the north edge, the logic below it in data-flow order. `doc/images/ifg_clock.png`
shows its clock nets.

## Status

**Release 2.0** (commit 5278695) is released. One layout is signed off at 1.25 GHz and at 1.0625 GHz.
Run S14 built it from a clean checkout of the release commit on an empty build folder. It ended in
`SIGNOFF PASS ifg_1250mhz: 28 passed` and `SIGNOFF PASS ifg: 28 passed`, with the record and the routed
databases equal to those of run C2. The views pass their checks and their self-test, and the release
runs of both configurations gave `SIGNOFF PASS` with 29 passed. CI passed from a fresh clone of 5278695.
Two checks of our own miss and are listed in `signoff/pending`. Utilization at the floorplan is 45.68%
against 46% on the fixed outline, and two clock gates see 65.4 ps of clock slew at TT against 60 ps. The
flow after the release fixes the gate slew at its cause in the tree (`runs/clock_tree_2_0.rst`), and
times the AXI4-Lite ports against the forwarded `axil_clk` at its pin, the edge with which the fabric
launches and samples them. Release 2.0 times them against the register file's edge, 38 to 47 ps ahead
of `axil_clk` at FF, so its `s_axil_` outputs keep about -0.3 ps of hold at FF against `axil_clk`, a
miss derived from run C2's tables and not timed (*Releases of the spectral interference gate*, "Release
2.0"). Timed against `axil_clk`, run C3's flow rebuilt (run C3b) misses output hold by 6.2 ps. Run C4
built the mainline from an empty build folder and signs off at both grades, with the `s_axil_` outputs
at +42.0 ps of hold at FF against the `axil_clk` pin, `irq` at +46.5 ps and the inputs at +16.6 ps, and
with +14.8 ps of setup at 800 ps (`runs/forwarded_clock.rst`). C4 is not a release, and
`runs/signoff.csv` holds its record. `doc/integration.rst` describes C4's layout and views.
`runs/release_2_0.rst` has the release's runs.

**RTL freeze**: release 2.0's RTL is frozen at commit f11a0f7, the last change to `rtl/` and
`design.json`, with the outline of release 1.0: die 216.648 x 162.540 um (35,213.97 um2), core
211.248 x 157.140 um.

**Release 1.2** (commit 3b96b47) stays the signed-off release at 1.0625 GHz. Rebuilt from a clean
checkout on an empty build folder in run S13, it gave `SIGNOFF PASS ifg: 28 passed` with its record and
databases equal to those of run S11. Its `s_axil_` outputs keep about -2.9 ps of hold at FF against
`axil_clk`, a miss derived in the same way from run S11's tables and not timed (*Releases of the
spectral interference gate*, "Release 1.2").

## Targets

Release 2.0's figures from run C2, which run S14 rebuilt from the release commit with equal databases
(`runs/release_2_0.rst`); run F is `make function` on the RTL of
f11a0f7 with the extra bench. Where one figure serves both grades, the layout gives it once.

| Target | Specification | 1.25 GHz | 1.0625 GHz |
|---|---|---|---|
| Pixel interval, latency | at most 288 and 320 cycles | 288, 296 | 288, 296 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 15 of 15; 99.82% and 97.47%; 30 of 30 and 19 of 20 | same RTL |
| Power at TT, workload | at most 46.0 mW at 1.25 GHz, 42.0 mW at 1.0625 GHz | 44.67 mW | 38.12 mW |
| Setup, `func` | at least 0 at every corner | +12.4 ps at SS, +140.9 at TT, +179.1 at FF | +153.4, +281.9, +320.1 |
| Hold | at least 0 (5 ps kept for the parent) | `func` +26.2, +13.4, +5.6 ps; `shift` +26.2, +12.4, +6.0 (SS, TT, FF); `s_axil_` outputs against the `axil_clk` pin about -0.3 ps at FF (missed; derived, not timed) | same |
| Clock | `clk` 350 ps, `clk_axil` 420 ps, skew 80 ps, pin slew 60 ps at TT | `clk` 276.0 ps, skew 66.2 (69.1 with SRAMs); `clk_axil` 226.6 ps; slew 40.4 (registers), 65.4 (gates, missed, listed), 33.8 (SRAMs) | same layout |
| Outline and pins | die area 35,213 to 35,215 um2; release 1.2's pins | 35,213.97 um2; outline and 454 pins equal release 1.2's final abstract | same layout |
| Utilization at floorplan | 46% | 45.68% (missed, listed) | same layout |
| Cells | about 50,000 | 45,963 placed (41,975 at synthesis), 7,244.8 um2 | same layout |
| SLVT share | at most 32% | 12.80% | same layout |
| Overflow, ranking region | 0, at most 2% | 0, 0.67% | same layout |
| DRC, LVS, antenna | clean | clean | clean |
| Static IR drop, VDD and VSS | at most 2% | 0.94%, 1.06% | 0.80%, 0.90% |
| Scan shift, four-state | pass | pass | pass |
| Views against the layout | pass | Liberty, abstract, netlist pass (81 lines); hand-off SDCs 16 of 16 at both grades | same views |
| Release run | `SIGNOFF PASS` | 29 passed (S14) | 29 passed (S14) |

## Releases

| Version | Commit | What changed | How to build and sign off (clean checkout of the commit) |
|---|---|---|---|
| 1.0.1 | c6d0793 | clock tree reworked, Liberty views fixed; RTL, outline and pins of 1.0 | `make signoff`, `make views`, `make check-views check-views-selftest check-handoff`, `signoff run signoff/ifg.toml --release` |
| 1.1 | 867d136 | layout ECO on 1.0.1: no track from a plateau seen while learning (one pin moved) | `make signoff` (builds 1.0.1, then the ECO), `make views`, the view checks, `signoff run signoff/ifg_eco.toml --release` |
| 1.2 | 3b96b47 | 1.1's function in the RTL; SRAM and register clock gating; 37.49 mW; same outline and pins | `make signoff`, `make views`, `make check-views check-views-selftest check-handoff`, `make check-lef-pins REFERENCE_LEF=` release 1.1's `ifg.lef`, `signoff run signoff/ifg.toml --release` |
| 2.0 | 5278695 | 1.25 GHz grade on 1.2's outline and pins; one layout signed off at both grades | `make signoff` (both grades), `make views`, the view checks, `make check-lef-pins REFERENCE_LEF=` release 1.2's `ifg.lef`, `signoff run --release` for `signoff/ifg_1250mhz.toml` and `signoff/ifg.toml` |

Sign-off's lock item also wants the limits of the 1.25 GHz grade (`signoff/ifg_1250mhz.limits.toml`),
which commits before release 2.0 do not have: copy the locked files into such a checkout, uncommitted,
before signing it off. Its configurations do not read the new file.

`doc/release.rst` gives each release's figures and what an integrator sees change; `doc/integration.rst`
is the integration note.

## Use

`signoff` (the installed sign-off command) is a required tool, with OpenROAD, OpenROAD-flow-scripts and
its ASAP7 platform, Yosys, Verilator, Icarus Verilog and Python 3. `make ci` is the test command
(`.ci/run` installs what is missing and runs it from a fresh clone): the model self-test, the bench with
coverage and mutants, the four-state check, the directed tests `make seeding`, `make threshold` and
`make framing`, synthesis through placement, the placed-design check,
`signoff run --early` and the utilization and SLVT checks. `make signoff` rebuilds every stage to the
GDS, runs sign-off at both grades with `--record` and the checks of our own (about two and a half hours
on eight threads from release 2.0 on; `NUM_CORES` is part of each stage's hash, and releases up to 1.2
build on four). `make views` writes the hand-off views. The folders are
`rtl/`, `tb/`, `model/`, `tests/cases/`, `flow/`, `signoff/`, `doc/` and `runs/`; `build/` is the output.

`signoff` judges the design. The targets that it does not measure have short scripts of our own, each
failing on a miss, and `make check-selftest` shows each of them failing on a damaged input
(`runs/own_checks.rst`).
