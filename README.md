# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It takes eight channels from the abutting tapped-delay-line TDC front end, calibrates each hit's fine time by code density in eight two-port SRAMs, adds a per-channel skew offset, drops hits inside the detector dead time, flags afterpulses, and merges the accepted hits through per-channel reorder queues and an eight-leaf tournament tree into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz) with a 25 ns register port, and at 8.0 ns (125 MHz) for the chip's faster grade.

<img src="runs/layout-lp.png" alt="Routed layout of the low-power level" width="560">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the databases that each chip part takes and their hand-off views, are in [doc/integration.rst](doc/integration.rst). The RTL is frozen at commit c430d84. Five databases are built from it: the frozen block, its ECO for the kit's late release ([eco/README.rst](eco/README.rst)), which the current chip takes, the compact derivative in the 2200 x 1100 um slot of the next revision, its 125 MHz grade, and the grade's low-power level, whose clock gates come from a patch on a copy of the RTL ([lp/README.rst](lp/README.rst)). The other layouts are pictured in [runs/layout.png](runs/layout.png), [runs/layout-compact.png](runs/layout-compact.png) and [runs/layout-fast.png](runs/layout-fast.png).

## Status

Release 1.3 is commit 28ea546, tagged `1.3`. It adds the low-power level of the 125 MHz grade for the next revision's 125 MHz parts, 89 more clock gates on a patched copy of the RTL whose outputs equal the frozen RTL's in every cycle (`make lp-lockstep`), signed off by run signoff-lp-2 (commit 9ebbb3b) at 19.02 mW against its goal of 25.5 mW and the grade's 36.64 mW (runs/lp-1.rst). Run release-4 rebuilt all five databases from a fresh clone in 65 minutes, passed the release bars on all five with the 39 own checks, left the layouts of 1.2 unchanged and reproduced the table below (runs/release-4.rst). Closed in 1.3: the level at every target of its limits, its views and integration notes, and CI with its lockstep comparison. Open: the points below.

- Release 1.2 (1b20e59) added the 125 MHz grade (runs/release-3.rst).
- Release 1.1 (1cd5a2f) added the compact derivative (runs/release-2.rst).
- Release 1.0 (ce7c615) is the frozen block and its ECO for the kit update (runs/release-1.rst).

Nothing is open in `signoff/pending`.

| Target | Limit | Frozen block | ECO database (kit update, 12% more capacitance) | Compact derivative (next revision, update from the start) | 125 MHz grade (next revision, 8.0 ns) | Low-power level (next revision, 8.0 ns) |
|---|---|---|---|---|---|---|
| Core clock setup, slow corner, 5% OCV | 8.51 ns met; 8.0 ns for the grade and its low-power level | +1.122 ns func, +5.508 ns shift (signoff-2, b226386) | +0.697 ns func, +5.403 ns shift (signoff-eco-1, 9502efe) | +0.842 ns func, +5.217 ns shift (signoff-compact-1, 17c0043) | +1.053 ns func at 8.0 ns, +4.420 ns shift (signoff-fast-1, 1e9eca1) | +0.908 ns func at 8.0 ns, +4.152 ns shift (signoff-lp-2, 9ebbb3b) |
| Hold at every corner, both modes | met | +0.121 ns, fast corner (signoff-2, b226386) | +0.110 ns, fast corner (signoff-eco-1, 9502efe) | +0.107 ns, fast corner (signoff-compact-1, 17c0043) | +0.124 ns, fast corner (signoff-fast-1, 1e9eca1) | +0.119 ns, fast corner (signoff-lp-2, 9ebbb3b) |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass (signoff-2, b226386) | pass (signoff-eco-1, 9502efe) | pass (signoff-compact-1, 17c0043) | pass (signoff-fast-1, 1e9eca1) | pass (signoff-lp-2, 9ebbb3b) |
| Skew at port registers, slow corner | 0.5 ns func, 1.2 ns shift | 0.078 ns func, 0.078 ns shift (signoff-2, b226386) | 0.094 ns func, 0.098 ns shift (signoff-eco-1, 9502efe) | 0.111 ns func, 0.111 ns shift (signoff-compact-1, 17c0043) | 0.090 ns func, 0.105 ns shift (signoff-fast-1, 1e9eca1) | 0.103 ns func, 0.120 ns shift (signoff-lp-2, 9ebbb3b) |
| Register clock skew, slow corner | | 0.218 ns (`make checks`, b226386) | 0.213 ns (`make eco-checks`, 9502efe) | 0.215 ns (`make compact-checks`, 17c0043) | 0.230 ns (`make fast-checks`, 1e9eca1) | 0.275 ns (`make lp-checks`, 9ebbb3b) |
| Starting utilization | 53% | 52.80% at the floorplan (route-3) | same layout | 70.19% at the floorplan, 70.80% placed (compact-5); its outline is the slot, not 53% | 70.24% at the floorplan, 70.85% placed (fast-1); the slot, as the compact derivative | 69.47% at the floorplan, 70.09% placed (lp-3); the slot, as the compact derivative |
| Utilization, routed | | 56.91% (`make checks`, b226386) | 57.13% (`make eco-checks`, 9502efe) | 76.83% (`make compact-checks`, 17c0043) | 76.67% (`make fast-checks`, 1e9eca1) | 76.26% (`make lp-checks`, 9ebbb3b) |
| Outline | 2:1, die at most 3,187,914 um2 (1.0), 2,420,000 um2 (compact, grade and low-power level) | 2525.04 x 1262.52 um (signoff-2, b226386) | unchanged, frozen check (signoff-eco-1, 9502efe) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-compact-1, 17c0043) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-fast-1, 1e9eca1) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-lp-2, 9ebbb3b) |
| Static IR drop | 3% per rail | 0.23% VDD, 0.22% VSS (signoff-2, b226386) | 0.23% VDD, 0.22% VSS (signoff-eco-1, 9502efe) | 0.20% VDD, 0.19% VSS (signoff-compact-1, 17c0043) | 0.21% VDD, 0.22% VSS (signoff-fast-1, 1e9eca1) | 0.13% VDD, 0.13% VSS (signoff-lp-2, 9ebbb3b) |
| Hold buffers | under 8% of cell area | 0.77% (`make checks`, b226386) | 0.76% (`make eco-checks`, 9502efe) | 1.95% (`make compact-checks`, 17c0043) | 1.46% (`make fast-checks`, 1e9eca1) | 1.61% (`make lp-checks`, 9ebbb3b) |
| DRC and LVS | clean | 0 markers, LVS clean (signoff-2, b226386) | 0 markers, LVS clean (signoff-eco-1, 9502efe) | 0 markers, LVS clean (signoff-compact-1, 17c0043) | 0 markers, LVS clean (signoff-fast-1, 1e9eca1) | 0 markers, LVS clean (signoff-lp-2, 9ebbb3b) |
| Withdrawn cells | none in the ECO and all later databases | 3,332 XOR2 and XNOR2 | none (signoff-eco-1 and `make eco-checks`, 9502efe) | none (signoff-compact-1 and `make compact-checks`, 17c0043) | none (signoff-fast-1 and `make fast-checks`, 1e9eca1) | none (signoff-lp-2 and `make lp-checks`, 9ebbb3b) |
| Sustained hit rate | 100 M hits/s | 109.78 M tags/s, none lost (signoff-2, b226386) | 109.78 M tags/s (signoff-eco-1, 9502efe) | 109.78 M tags/s (signoff-compact-1, 17c0043) | 116.78 M tags/s at 8.0 ns (signoff-fast-1, 1e9eca1) | 116.78 M tags/s at 8.0 ns (signoff-lp-2, 9ebbb3b) |
| Merge rate | 117.5 M tags/s; 125 M tags/s at 8.0 ns | 117.51 M tags/s (signoff-2, b226386) | 117.51 M tags/s (signoff-eco-1, 9502efe) | 117.51 M tags/s (signoff-compact-1, 17c0043) | 125.00 M tags/s (signoff-fast-1, 1e9eca1) | 125.00 M tags/s (signoff-lp-2, 9ebbb3b) |
| Coverage | 90% lines and branches | 100%, 99.3% (signoff-2, b226386) | 100%, 99.3% (signoff-eco-1, 9502efe) | 100%, 99.3% (signoff-compact-1, 17c0043) | 100%, 99.3% (signoff-fast-1, 1e9eca1) | 100%, 99.3% (signoff-lp-2, 9ebbb3b) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (signoff-2, b226386); 28 of 30 with the testbench after 1.0 (signoff-tb-1) | 27 of 30, 18 of 20 (signoff-eco-1, 9502efe); 28 of 30 with the testbench after 1.0 (release-2, 1cd5a2f) | 28 of 30, 18 of 20 (signoff-compact-1, 17c0043) | 27 of 30, 18 of 20 (signoff-fast-1, 1e9eca1); mutant 25 survives only at 8.0 ns (design review GR-2) | 27 of 30, 18 of 20 (signoff-lp-2, 9ebbb3b); mutant 29 survives only at 8.0 ns, as the grade's 25 (design review LP-4) |
| Cells | 48,000 planned, at most 72,000 | 47,988 synthesized, 45,357 without buffers and ties (signoff-2, b226386) | same netlist, 3,384 cells added by the ECO (eco-2) | 50,475 synthesized, 47,643 without buffers and ties (signoff-compact-1, 17c0043) | 50,580 synthesized, 47,820 without buffers and ties (signoff-fast-1, 1e9eca1) | 48,396 synthesized, 46,080 without buffers and ties (signoff-lp-2, 9ebbb3b) |
| Power, workload, typical corner | 25.5 mW for the low-power level | 33.62 mW (signoff-2, b226386) | 34.12 mW (signoff-eco-1, 9502efe) | 34.65 mW (signoff-compact-1, 17c0043) | 36.64 mW at 8.0 ns (signoff-fast-1, 1e9eca1) | 19.02 mW at 8.0 ns, 48% below the grade (signoff-lp-2, 9ebbb3b) |

The planned size was corrected from the first estimate of about 32,000 cells to 48,000 after the first synthesis, at REORDER_DEPTH 10, the least depth of the operating range (runs/synth-1.rst).

Open points, none of which a sign-off check measures:

* The IR drop assumes that the chip feeds every TopMetal1 strap at both ends, where the strap meets the core ring.
* The kit's density rules were not run, and the block has no metal fill. Fill is left to the chip.
* Four mutants survive the testbench in the sign-off draw of the 8.51 ns levels, and none can be reached within the interface rules: a stale-tag compare in the tree stuck at 0 (numbers 5 and 90), and a tagger's `tag_valid` and the tree's `stale_present` without reset (24 and 106), which load 0 at the first edge of a reset (runs/mutants-1.rst). The same four survive the low-power level's draw as 5, 90, 28 and 106.
* The bench runs at 8.0 ns of the grade and of its low-power level do not exercise the calibration run's race of a window's abandon against its timeout, since the locked testbench places the disable write in `reg_clk` periods, and the mutant of the timeout condition survives there (25 in the grade's draw, 29 in the level's). The 8.51 ns runs catch it: those of the other configurations on the frozen RTL, and `make lp-bench-851` on the level's copy. The workload run's check of the offered rate reads its threshold as 100 M hits/s, which is 106 M hits/s at 8.0 ns (design review GR-1, GR-2 and LP-4).
* The lockstep comparison of the level starts both designs from zero. From a random start the register ports differ until the first `reg_clk` edge and the first read, so no random start is compared (checks/README.rst).
* The timing models have been read back against the block's own budgets, not timed inside a chip top. `scan_en` and `test_mode` have no arcs; the scan-enable network's latency and slew at the slow corner are given for each database instead (doc/integration.rst).
* The 125 MHz grade and its low-power level are signed off at 8.0 ns only, so the 117.5 MHz parts of the next revision take the compact derivative (doc/integration.rst).
* The compact derivative and the later databases start at about 70% utilization, not the 53% that set 1.0's outline at RTL freeze, because their outline is the chip's slot (design review, CD-1).

Every run is in [runs/runs.csv](runs/runs.csv), and the runs that decided something have a record beside it.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the testbench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, early sign-off and the floorplan check, then the compact derivative, the 125 MHz grade and its low-power level through global placement, each with its floorplan check and early sign-off, and the level's lockstep comparison (14 minutes in run ci-lp-3) |
| `make bench` | the twelve testbench runs on the RTL |
| `make ci-flow` | synthesis, floorplan, scan, power grid and global placement into `build/schist_ttm/` |
| `make views` | the hand-off views of the frozen block into `build/schist_ttm/views/` |
| `make eco`, `make eco-views`, `make eco-checks` | the ECO for the late kit update on the frozen database into `build/eco/`, its views, and the project's own checks on it |
| `make compact-gds`, `make compact-views`, `make compact-checks` | the compact derivative's layout into `build/schist_ttm_compact/`, its views and its own checks; `make compact-STEP` runs any step of the flow for it |
| `make fast-gds`, `make fast-views`, `make fast-checks` | the same for the 125 MHz grade in `build/schist_ttm_fast/` (`make fast-STEP`) |
| `make lp-gds`, `make lp-views`, `make lp-checks` | the same for the low-power level in `build/schist_ttm_lp/`, on the copy of the RTL that `make lp-rtl` patches; its checks end with `make lp-lockstep` and `make lp-bench-851` (`make lp-STEP`) |
| `make lp-power-estimate POWER_STAGE=4_cts` | the flow's power estimate of a stage at the workload's activity (specification, Low-power level) |
| `make scan-enable-figures` | latency and slew of the scan-enable network in each of the five databases (doc/integration.rst) |
| `make signoff` | every stage from a clean checkout to GDS and the views, then side by side the whole sign-off and the project's own checks ([checks/README.rst](checks/README.rst)) of the frozen block, the ECO, the compact derivative, the 125 MHz grade and its low-power level; `SIGNOFF_FLAGS=--release` applies the release bars |

`make signoff` runs the five sign-offs side by side (`SIGNOFF_LEVELS=5`), which took 65 minutes and left about 1 GB of a 47 GB machine free at its peak in run release-4; `SIGNOFF_LEVELS=4` needs less memory and takes longer. `build/` may be a link to a cache folder. Each stage runs again when the content of its inputs changes. The synthesis stage holds the thread count among its settings, so the flow is built at `THREADS=8` (the default) and repeats exactly at that count.
