# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It calibrates the fine times of eight TDC channels by code density in on-block SRAMs, applies each channel's skew offset, dead time and afterpulse flag, and merges the accepted hits into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz), and at 8.0 ns (125 MHz) for the chip's faster grade.

<img src="runs/layout.png" alt="Routed layout of the frozen block (route-3), which the current chip takes with its kit-update ECO" width="420">

## Status

Release 1.5.1 is commit 43f0ad0 (tag `1.5.1`) and changes no layout or RTL. The single-port derivative's bound phase now forces the bound in all four pairs at once, and the bench resets its `BOUND` limit after the `+sp` phases (design review SP-5, SP-6). Run signoff-sp-3 (4e47e04) signed the derivative off again on that bench, with mutant 92 now caught (runs/sp-2.rst). `make signoff` runs two sign-offs side by side, since three left only 4.1 GB of memory (runs/memory-1.rst). Run release-7 rebuilt all eight databases from a fresh clone of 43f0ad0 in one `make signoff SIGNOFF_FLAGS=--release`, passed the release bars on all eight with every own check, and left every final DEF as in release-6 (runs/release-7.rst). Only a `signoff` run that ends in SIGNOFF PASS counts as a sign-off. Nothing is open in `signoff/pending`, and no sign-off check measures the open points below.

The specification is [doc/plan.rst](doc/plan.rst), with the ports in doc/interface.rst, the review findings in doc/design_review.rst and the integration notes, with each part's database and views, in [doc/integration.rst](doc/integration.rst). The RTL is frozen at c430d84, and the derived levels are built from patched copies (eco/, lp/, eco/tags_lost/, sp/). Every run is in runs/runs.csv.

## Frozen block and ECO database

The current chip takes the ECO database: the frozen layout under the kit update (12% more capacitance).

| Target | Limit | Frozen block | ECO database |
|---|---|---|---|
| Core clock setup, slow corner, 5% OCV | 8.51 ns met | +1.122 ns func, +5.508 ns shift (signoff-2, b226386) | +0.697 ns func, +5.403 ns shift (signoff-eco-1, 9502efe) |
| Hold at every corner, both modes | met | +0.121 ns, fast corner (signoff-2, b226386) | +0.110 ns, fast corner (signoff-eco-1, 9502efe) |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass (signoff-2, b226386) | pass (signoff-eco-1, 9502efe) |
| Skew at port registers, slow corner | 0.5 ns func, 1.2 ns shift | 0.078 ns func, 0.078 ns shift (signoff-2, b226386) | 0.094 ns func, 0.098 ns shift (signoff-eco-1, 9502efe) |
| Register clock skew, slow corner | | 0.218 ns (`make checks`, b226386) | 0.213 ns (`make eco-checks`, 9502efe) |
| Starting utilization | 53% | 52.80% at the floorplan (route-3) | same layout |
| Utilization, routed | | 56.91% (`make checks`, b226386) | 57.13% (`make eco-checks`, 9502efe) |
| Outline | 2:1, die at most 3,187,914 um2 | 2525.04 x 1262.52 um (signoff-2, b226386) | unchanged, frozen check (signoff-eco-1, 9502efe) |
| Static IR drop | 3% per rail | 0.23% VDD, 0.22% VSS (signoff-2, b226386) | 0.23% VDD, 0.22% VSS (signoff-eco-1, 9502efe) |
| Hold buffers | under 8% of cell area | 0.77% (`make checks`, b226386) | 0.76% (`make eco-checks`, 9502efe) |
| DRC and LVS | clean | 0 markers, LVS clean (signoff-2, b226386) | 0 markers, LVS clean (signoff-eco-1, 9502efe) |
| Withdrawn cells | none in the ECO and later databases | 3,332 XOR2 and XNOR2 | none (signoff-eco-1 and `make eco-checks`, 9502efe) |
| Sustained hit rate | 100 M hits/s | 109.78 M tags/s, none lost (signoff-2, b226386) | 109.78 M tags/s (signoff-eco-1, 9502efe) |
| Merge rate | 117.5 M tags/s | 117.51 M tags/s (signoff-2, b226386) | 117.51 M tags/s (signoff-eco-1, 9502efe) |
| Coverage | 90% lines and branches | 100%, 99.3% (signoff-2, b226386) | 100%, 99.3% (signoff-eco-1, 9502efe) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (signoff-2, b226386); 28 of 30 with the testbench after 1.0 (signoff-tb-1) | 27 of 30, 18 of 20 (signoff-eco-1, 9502efe); 28 of 30 with the testbench after 1.0 (release-2, 1cd5a2f) |
| Cells | 48,000 planned (runs/synth-1.rst), at most 72,000 | 47,988 synthesized, 45,357 without buffers and ties (signoff-2, b226386) | same netlist, 3,384 cells added by the ECO (eco-2) |
| Power, workload, typical corner | none | 33.62 mW (signoff-2, b226386) | 34.12 mW (signoff-eco-1, 9502efe) |

## Derived databases

| Database | Part of the next revision | Outline um | Period | Setup, hold | Power | IR drop VDD, VSS | Sign-off |
|---|---|---|---|---|---|---|---|
| compact derivative | none (base of the change) | 2200.00 x 1100.00 | 8.51 ns | +1.091, +0.115 ns | 35.10 mW | 0.20%, 0.19% | signoff-compact-2, 2e1a349 |
| 125 MHz grade | none (reference) | 2200.00 x 1100.00 | 8.0 ns | +1.053, +0.124 ns | 36.64 mW | 0.21%, 0.22% | signoff-fast-1, 1e9eca1 |
| low-power level | none (base of the change) | 2200.00 x 1100.00 | 8.0 ns | +0.948, +0.108 ns | 19.50 mW | 0.14%, 0.12% | signoff-lp-3, 2e1a349 |
| compact with `TAGS_LOST` | 117.5 MHz | 2200.00 x 1100.00 | 8.51 ns | +1.004, +0.114 ns | 35.23 mW | 0.20%, 0.19% | signoff-compact-eco-2, c4c062d |
| low-power with `TAGS_LOST` | 125 MHz | 2200.00 x 1100.00 | 8.0 ns | +0.706, +0.110 ns | 19.63 mW | 0.14%, 0.13% | signoff-lp-eco-2, c4c062d |
| single-port derivative | cost-reduced 117.5 MHz | 2097.60 x 1048.80 | 8.51 ns | +1.060, +0.102 ns | 35.57 mW | 0.23%, 0.24% | signoff-sp-3, 4e47e04 |

Full target tables: doc/integration.rst, section Sign-off figures (last three), runs/spares-1.rst and runs/release-5.rst (first three).

## Open points

* The IR drop assumes that the chip feeds every TopMetal1 strap at both ends (doc/integration.rst, section Supplies).
* The kit's density rules were not run, and the metal fill is left to the chip (runs/release-5.rst).
* Four mutants survive the sign-off draw at 8.51 ns, none reachable within the interface rules (runs/mutants-1.rst).
* The 8.0 ns bench runs miss the calibration run's race of abandon against timeout, which the 8.51 ns runs catch (design review GR-1, GR-2, LP-4).
* The lockstep comparisons of the low-power level and its change start both designs from zero (checks/README.rst).
* The bench checks `TAGS_LOST` within a 16-cycle window; only equivalence rules out an extra set stage (doc/integration.rst).
* The change's first-level registers differ from the RTL's strobes only in their own reset (runs/metal-eco-1.rst).
* A few rows lie up to 186 um from a spare group, and no NOR3 spare is left near the register block (doc/integration.rst).
* The timing models were checked against the block's budgets only, with no arcs on `scan_en` and `test_mode` (doc/integration.rst).
* The 125 MHz grade and its low-power level are signed off at 8.0 ns only (doc/integration.rst, section 125 MHz grade).
* The compact derivative and the later databases start at about 70% utilization, not 53% (design review CD-1).
* The single-port lockstep comparison stops at the first port wait, after 245,417 cycles (checks/README.rst).
* The bench checks repeated lookups on the linear fine time; the proof shows the repeat's word (doc/integration.rst).
* Where the TDC breaks the dead-time rule, a single-port table access can take 140.6 us (doc/integration.rst).
* The single-port global route left 6 tracks over on 2 cells, which detailed routing cleared (runs/sp-1.rst).
* `make signoff` at two side by side took 251 minutes in release-7, whose single-port sign-off started fifth; the order of 753aae7 is not timed (runs/release-7.rst).

## Releases

* 1.5.1 (43f0ad0) signs the single-port derivative off again on its corrected testbench and runs `make signoff` two at a time (runs/release-7.rst).
* 1.5 (19cad28) added the single-port lookup derivative (runs/release-6.rst).
* 1.4 (d3976af) added spare cells and the `TAGS_LOST` change on the next revision's two databases (runs/release-5.rst).
* 1.3 (28ea546) added the low-power level of the 125 MHz grade (runs/release-4.rst).
* 1.2 (1b20e59) added the 125 MHz grade (runs/release-3.rst).
* 1.1 (1cd5a2f) added the compact derivative (runs/release-2.rst).
* 1.0 (ce7c615) is the frozen block and its ECO for the kit update (runs/release-1.rst).

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD, Yosys with SymbiYosys, Verilator, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Below, L is `compact`, `fast` or `lp`, and E is `compact` or `lp`.

| Command | What it does |
|---|---|
| `make` | synthesis to global placement and the floorplan check (`make ci-flow`) |
| `.ci/run` | CI entry, which checks the tools and runs `make ci` |
| `make ci` | the test command of CI (19.6 minutes in run ci-rel-2) |
| `make bench` | the twelve testbench runs on the RTL |
| `make views`, `checks` | the frozen block's views and own checks |
| `make eco`, `eco-views`, `eco-checks` | the kit-update ECO in `build/eco/` |
| `make L-gds`, `L-views`, `L-checks`, `L-STEP` | a level in `build/schist_ttm_L/` |
| `make E-eco`, `E-eco-views`, `E-eco-checks`, `E-eco-picture`, `E-eco-synth` | the `TAGS_LOST` change on a level |
| `make lp-rtl`, `lp-lockstep`, `lp-bench-851`, `lp-eco-lockstep`, `lp-eco-bench-851` | the low-power copies and their checks |
| `make compact-spares-check`, `lp-power-estimate` | spares unmoved at every stage, power of a stage |
| `make sp-rtl`, `sp-layout`, `sp-views`, `sp-checks`, `sp-STEP` | the single-port derivative |
| `make sp-port-check`, `sp-lockstep`, `sp-port-check-bad`, `sp-lockstep-bad` | its port proof and lockstep, and both on a fault |
| `make sp-phases`, `sp-bound-bad` | each `+sp` phase after every host run, and the bound phase on a fault |
| `make scan-enable-figures` | scan-enable latency and slew per database |
| `make signoff` | every layout, the eight sign-offs and the own checks ([checks/README.rst](checks/README.rst)) |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars |

`make signoff` runs `SIGNOFF_LEVELS` sign-offs side by side, 2 by default, since one holds up to 17.5 GB and three left 4.1 GB of the 47 GB machine (runs/memory-1.rst). In release-7 it took 251 minutes from a fresh clone and left at least 25 GB available, with the single-port sign-off started fifth (753aae7 starts it first). The flow is built at `THREADS=8`, the default, and repeats exactly at that count.
