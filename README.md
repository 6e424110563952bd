# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It calibrates the fine times of eight TDC channels by code density in on-block SRAMs, applies each channel's skew offset, dead time and afterpulse flag, and merges the accepted hits into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz), and at 8.0 ns (125 MHz) for the chip's faster grade.

<img src="runs/layout.png" alt="Routed layout of the frozen block (run repair-2), which the current chip takes with its kit-update ECO" width="420">

## Status

The RTL carries two repairs after release 1.5.1 (runs/repair-1.rst). A drain offers every queue head only once no hit captured before its pulse is in flight, so tags in flight at the pulse leave in order (design review DR-14, b5e449d). The registers that decide the lookup macros' pins have no asynchronous reset, so an asserting core reset moves no macro pin between edges (DR-15, 9af360c); `make macro-pins-check` holds every netlist to this and failed on those before the repair. Run repair-2 laid all eight databases out again from the repaired RTL and signed each off again with `--record`. All eight passed: the four that chips take (the ECO database, both `TAGS_LOST` changes and the single-port derivative), the frozen block, the compact derivative, the low-power level and the 125 MHz grade. The last two first failed the mutant bar on the locked testbench and passed with the drain phase in theirs, and the grade also takes the closing ECO after one slew miss. The kit-update ECO and the metal-only `TAGS_LOST` change still run as stages of the build. Release 1.5.1 (43f0ad0), the last release, holds the layouts before the repairs. Only SIGNOFF PASS counts as a sign-off, and `signoff/pending` is empty.

The specification is [doc/plan.rst](doc/plan.rst), with the ports in doc/interface.rst, the review findings in doc/design_review.rst and the integration notes, with each part's database and views, in [doc/integration.rst](doc/integration.rst). The RTL is frozen at 9af360c, and the derived levels are built from patched copies (eco/, lp/, eco/tags_lost/, sp/). Every run is in runs/runs.csv.

## Frozen block and ECO database

The current chip takes the ECO database: the frozen layout under the kit update (12% more capacitance).

| Target | Limit | Frozen block | ECO database |
|---|---|---|---|
| Core clock setup, slow corner, 5% OCV | 8.51 ns met | +1.294 ns func, +4.692 ns shift (signoff-3, 0c85628) | +0.964 ns func, +4.499 ns shift (signoff-eco-2, 29b240d) |
| Hold at every corner, both modes | met | +0.127 ns, fast corner (signoff-3, 0c85628) | +0.123 ns, fast corner (signoff-eco-2, 29b240d) |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass (signoff-3, 0c85628) | pass (signoff-eco-2, 29b240d) |
| Skew at port registers, slow corner | 0.5 ns func, 1.2 ns shift | 0.075 ns func, 0.100 ns shift (signoff-3, 0c85628) | 0.076 ns func, 0.097 ns shift (signoff-eco-2, 29b240d) |
| Register clock skew, slow corner | | 0.152 ns (`make checks`, 0c85628) | 0.153 ns (`make eco-checks`, 29b240d) |
| Starting utilization | 53% | 52.89% at the floorplan (repair-2) | same layout |
| Utilization, routed | | 56.91% (`make checks`, 0c85628) | 57.13% (`make eco-checks`, 29b240d) |
| Outline | 2:1, die at most 3,187,914 um2 | 2525.04 x 1262.52 um (signoff-3, 0c85628) | unchanged, frozen check (signoff-eco-2, 29b240d) |
| Static IR drop | 3% per rail | 0.22% VDD, 0.22% VSS (signoff-3, 0c85628) | 0.23% VDD, 0.23% VSS (signoff-eco-2, 29b240d) |
| Hold buffers | under 8% of cell area | 0.89% (`make checks`, 0c85628) | 0.88% (`make eco-checks`, 29b240d) |
| DRC and LVS | clean | 0 markers, LVS clean (signoff-3, 0c85628) | 0 markers, LVS clean (signoff-eco-2, 29b240d) |
| Withdrawn cells | none in the ECO and later databases | 3,298 XOR2 and XNOR2 | none (signoff-eco-2 and `make eco-checks`, 29b240d) |
| Sustained hit rate | 100 M hits/s | 109.78 M tags/s, none lost (signoff-3, 0c85628) | 109.78 M tags/s (signoff-eco-2, 29b240d) |
| Merge rate | 117.5 M tags/s | 117.51 M tags/s (signoff-3, 0c85628) | 117.51 M tags/s (signoff-eco-2, 29b240d) |
| Coverage | 90% lines and branches | 100%, 99.3% (signoff-3, 0c85628) | 100%, 99.3% (signoff-eco-2, 29b240d) |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 (signoff-3, 0c85628) | 26 of 30, 18 of 20 (signoff-eco-2, 29b240d) |
| Cells | 48,000 planned (runs/synth-1.rst), at most 72,000 | 48,133 synthesized, 45,416 without buffers and ties (signoff-3, 0c85628) | same netlist, 3,358 cells added by the ECO (repair-2) |
| Power, workload, typical corner | none | 33.87 mW (signoff-3, 0c85628) | 34.36 mW (signoff-eco-2, 29b240d) |

## Derived databases

| Database | Part of the next revision | Outline um | Period | Setup, hold | Power | IR drop VDD, VSS | Sign-off |
|---|---|---|---|---|---|---|---|
| compact derivative | none (base of the change) | 2200.00 x 1100.00 | 8.51 ns | +0.881, +0.108 ns | 35.10 mW | 0.20%, 0.20% | signoff-compact-3, 0c85628 |
| 125 MHz grade | none (reference) | 2200.00 x 1100.00 | 8.0 ns | +1.081, +0.120 ns | 36.73 mW | 0.22%, 0.21% | signoff-fast-4, 8fd2791 |
| low-power level | none (base of the change) | 2200.00 x 1100.00 | 8.0 ns | +0.860, +0.108 ns | 19.67 mW | 0.12%, 0.11% | signoff-lp-5, 44bd05c |
| compact with `TAGS_LOST` | 117.5 MHz | 2200.00 x 1100.00 | 8.51 ns | +0.723, +0.107 ns | 35.24 mW | 0.20%, 0.20% | signoff-compact-eco-3, 29b240d |
| low-power with `TAGS_LOST` | 125 MHz | 2200.00 x 1100.00 | 8.0 ns | +0.863, +0.108 ns | 19.81 mW | 0.12%, 0.11% | signoff-lp-eco-3, 44bd05c |
| single-port derivative | cost-reduced 117.5 MHz | 2097.60 x 1048.80 | 8.51 ns | +1.124, +0.115 ns | 36.25 mW | 0.28%, 0.26% | signoff-sp-4, 0c85628 |

Full target tables of all eight: runs/repair-1.rst, and doc/integration.rst, section Sign-off figures.

## Open points

* The IR drop assumes that the chip feeds every TopMetal1 strap at both ends (doc/integration.rst, section Supplies).
* The kit's density rules were not run, and the metal fill is left to the chip (runs/release-5.rst).
* The frozen block, the compact derivative and the low-power level catch 26 of 30 mutants, the bar. Besides the unreachable ones (runs/mutants-1.rst), mutant 14 needs the drain phase that the locked testbench lacks, and mutant 20 is a port B read that no output uses (runs/repair-1.rst).
* The 8.0 ns bench runs miss the calibration run's race of abandon against timeout, which the 8.51 ns runs catch (design review GR-1, GR-2, LP-4).
* The lockstep comparisons of the low-power level and its change start both designs from zero (checks/README.rst).
* The bench checks `TAGS_LOST` within a 16-cycle window, and the change's first-level registers differ from the RTL's strobes in their own reset (doc/integration.rst, runs/metal-eco-1.rst).
* A few rows lie up to 186 um from a spare group, and no NOR3 spare is left near the register block (doc/integration.rst).
* The timing models were checked against the block's budgets only, with no arcs on `scan_en` and `test_mode` (doc/integration.rst).
* The 125 MHz grade and its low-power level are signed off at 8.0 ns only.
* The compact derivative and the later databases start at about 70% utilization, not 53% (design review CD-1).
* The single-port lockstep comparison stops at the first port wait (checks/README.rst).
* The bench checks repeated lookups on the linear fine time, and the proof shows the repeat's word.
* Where the TDC breaks the dead-time rule, a single-port table access can take 140.6 us (doc/integration.rst).
* The histograms' port B pins still come from registers with an asynchronous reset; the clear pass after every core reset rewrites each histogram word (specification, section Resets).
* The sign-offs of run repair-2 ran from one build in three make calls, and the frozen block, the compact derivative and the single-port derivative signed off before the drain phase entered the testbench patches (runs/repair-1.rst).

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
| `make ci` | the test command of CI (12.4 minutes in run ci-2, beside two sign-offs) |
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
| `make macro-pins-check`, `sp-macro-pins-check`, `macro-pins-check-bad` | no lookup macro pin behind a register with an asynchronous reset, and the check on a faulty netlist |
| `make signoff` | every layout, the eight sign-offs and the own checks ([checks/README.rst](checks/README.rst)) |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars |

`make signoff` runs `SIGNOFF_LEVELS` sign-offs side by side, 2 by default, since one holds up to 17.5 GB and three left 4.1 GB of the 47 GB machine (runs/memory-1.rst). In run repair-2 each sign-off with its own checks took 47 to 72 minutes beside another, and the least available memory was 12.9 GB. Make starts the goals whose layouts are ready first, so the order of the sign-offs is not the listed one. The flow is built at `THREADS=8`, the default, and repeats exactly at that count.
