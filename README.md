# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It takes eight channels from the abutting tapped-delay-line TDC front end, calibrates each hit's fine time by code density in eight two-port SRAMs, adds a per-channel skew offset, drops hits inside the detector dead time, flags afterpulses, and merges the accepted hits through per-channel reorder queues and an eight-leaf tournament tree into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz) with a 25 ns register port, and at 8.0 ns (125 MHz) for the chip's faster grade.

![Routed layout, release 1.0](runs/layout.png)

![Routed layout, compact derivative](runs/layout-compact.png)

![Routed layout, 125 MHz grade](runs/layout-fast.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the hand-off views that `make views`, `make eco-views`, `make compact-views` and `make fast-views` write, are in [doc/integration.rst](doc/integration.rst). The RTL is frozen at commit c430d84. The kit update is taken by an ECO on the frozen layout ([eco/README.rst](eco/README.rst)), and the current chip takes the ECO database. The compact derivative is the same design in the 2200 x 1100 um slot of the chip's next revision, laid out on the kit's late release from synthesis on (specification, section Compact derivative), and the next revision takes it. The 125 MHz grade is the compact derivative's design in the same slot, closed at 8.0 ns for the faster grade of the next revision, whose core clock is an eighth of a 1 GHz source (specification, section Speed grade at 125 MHz).

## Status

Release 1.2 is commit 1b20e59, tagged `1.2`. Run release-3 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty `build/`) rebuilt all four layouts from it in 70 minutes, passed the release bars on all four configurations with all 29 own checks passing, left the frozen, ECO and compact layouts identical to release 1.1's and the grade's to the one signed off, and reproduced every figure of the table below (runs/release-3.rst). It adds the 125 MHz grade for the faster grade of the chip's next revision, the compact derivative's design in the same slot closed at 8.0 ns, signed off by the whole sign-off run signoff-fast-1 of its layout from commit 1e9eca1 (SIGNOFF PASS, 29 checks passed, with `make fast-checks` and the read-back of its views passing), and keeps release 1.1's three databases, whose layouts it rebuilds unchanged. The grade's section of the specification, with its timing budget by path class from the compact layout timed at 8.0 ns, was reviewed before the first placement (doc/design_review.rst, GR-1 to GR-12). Its one run was judged at the global route (+0.832 ns after the repair, five cells one track over capacity) and routed with no violation, so no closing ECO stage was needed; on the routed layout every path class of the budget is at least 0.94 ns inside the clock (runs/fast-1.rst). The grade keeps the derivative's pins and supplies. Its bench runs at 8.0 ns have two listed weaknesses, and one mutant survives there that the 8.51 ns runs catch (open points below). The integration notes now give the scan-enable network's latency and slew for each database, and the worst setup path of the compact derivative, the watermark count, has its line in the grade's budget. Closed in 1.2: the grade at every target of its limits, its views and integration notes, CI through its placement (12 minutes in run ci-fast-2), and the release rebuild of all four databases. Open: the points listed below.

Release 1.1 is commit 1cd5a2f, tagged `1.1`. Run release-2 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty `build/`) rebuilt all three layouts from it in 43 minutes, passed the release bars on all three configurations with every own check passing, left the frozen and ECO layouts identical to release 1.0's, and reproduced every figure of the table below (runs/release-2.rst). Release 1.1 adds the compact derivative, signed off by the whole sign-off run signoff-compact-1 of its layout from commit 17c0043 (SIGNOFF PASS, 29 checks passed, with `make compact-checks` and the read-back of its views passing), and keeps release 1.0's two databases, whose layouts it rebuilds unchanged. The floorplan was reviewed before its first placement (doc/design_review.rst, CD-1 to CD-12), judged at the global route in five runs (runs/compact-1.rst), and routed with no violation, so no closing ECO stage was needed (runs/compact-route-1.rst). The skew at port registers is now given for each mode: the ECO database's 0.094 ns is the functional item and 0.098 ns, which a release run reports as `port_skew_ns`, the shift mode's, both in the same recorded report (runs/signoff-eco-1.rst).

Release 1.0 is commit ce7c615, tagged `1.0`. Run release-1 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty `build/`) rebuilt both layouts bit for bit from it in 39 minutes and passed the release bars on both (runs/release-1.rst). Both databases are signed off at the same locked limits: the frozen block by the whole sign-off run signoff-2 (commit b226386) and the ECO database for the late kit update by signoff-eco-1 (commit 9502efe), each ending in SIGNOFF PASS with the project's own checks passing. Nothing is open in `signoff/pending` or `tb/pending`.

| Target | Limit | Frozen block | ECO database (kit update, 12% more capacitance) | Compact derivative (next revision, update from the start) | 125 MHz grade (next revision, 8.0 ns) |
|---|---|---|---|---|---|
| Core clock setup, slow corner, 5% OCV | 8.51 ns met; 8.0 ns for the 125 MHz grade | +1.122 ns func, +5.508 ns shift (signoff-2, b226386) | +0.697 ns func, +5.403 ns shift (signoff-eco-1, 9502efe) | +0.842 ns func, +5.217 ns shift (signoff-compact-1, 17c0043) | +1.053 ns func at 8.0 ns, +4.420 ns shift (signoff-fast-1, 1e9eca1) |
| Hold at every corner, both modes | met | +0.121 ns, fast corner (signoff-2, b226386) | +0.110 ns, fast corner (signoff-eco-1, 9502efe) | +0.107 ns, fast corner (signoff-compact-1, 17c0043) | +0.124 ns, fast corner (signoff-fast-1, 1e9eca1) |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass (signoff-2, b226386) | pass (signoff-eco-1, 9502efe) | pass (signoff-compact-1, 17c0043) | pass (signoff-fast-1, 1e9eca1) |
| Skew at port registers, slow corner | 0.5 ns func, 1.2 ns shift | 0.078 ns func, 0.078 ns shift (signoff-2, b226386) | 0.094 ns func, 0.098 ns shift (signoff-eco-1, 9502efe) | 0.111 ns func, 0.111 ns shift (signoff-compact-1, 17c0043) | 0.090 ns func, 0.105 ns shift (signoff-fast-1, 1e9eca1) |
| Register clock skew, slow corner | | 0.218 ns (`make checks`, b226386) | 0.213 ns (`make eco-checks`, 9502efe) | 0.215 ns (`make compact-checks`, 17c0043) | 0.230 ns (`make fast-checks`, 1e9eca1) |
| Starting utilization | 53% | 52.80% at the floorplan (route-3) | same layout | 70.19% at the floorplan, 70.80% placed (compact-5); its outline is the slot, not 53% | 70.24% at the floorplan, 70.85% placed (fast-1); the slot, as the compact derivative |
| Utilization, routed | | 56.91% (`make checks`, b226386) | 57.13% (`make eco-checks`, 9502efe) | 76.83% (`make compact-checks`, 17c0043) | 76.67% (`make fast-checks`, 1e9eca1) |
| Outline | 2:1, die at most 3,187,914 um2 (1.0), 2,420,000 um2 (compact and grade) | 2525.04 x 1262.52 um (signoff-2, b226386) | unchanged, frozen check (signoff-eco-1, 9502efe) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-compact-1, 17c0043) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-fast-1, 1e9eca1) |
| Static IR drop | 3% per rail | 0.23% VDD, 0.22% VSS (signoff-2, b226386) | 0.23% VDD, 0.22% VSS (signoff-eco-1, 9502efe) | 0.20% VDD, 0.19% VSS (signoff-compact-1, 17c0043) | 0.21% VDD, 0.22% VSS (signoff-fast-1, 1e9eca1) |
| Hold buffers | under 8% of cell area | 0.77% (`make checks`, b226386) | 0.76% (`make eco-checks`, 9502efe) | 1.95% (`make compact-checks`, 17c0043) | 1.46% (`make fast-checks`, 1e9eca1) |
| DRC and LVS | clean | 0 markers, LVS clean (signoff-2, b226386) | 0 markers, LVS clean (signoff-eco-1, 9502efe) | 0 markers, LVS clean (signoff-compact-1, 17c0043) | 0 markers, LVS clean (signoff-fast-1, 1e9eca1) |
| Withdrawn cells | none in the ECO, the compact derivative and the grade | 3,332 XOR2 and XNOR2 | none (signoff-eco-1 and `make eco-checks`, 9502efe) | none (signoff-compact-1 and `make compact-checks`, 17c0043) | none (signoff-fast-1 and `make fast-checks`, 1e9eca1) |
| Sustained hit rate | 100 M hits/s | 109.78 M tags/s, none lost (signoff-2, b226386) | 109.78 M tags/s (signoff-eco-1, 9502efe) | 109.78 M tags/s (signoff-compact-1, 17c0043) | 116.78 M tags/s at 8.0 ns (signoff-fast-1, 1e9eca1) |
| Merge rate | 117.5 M tags/s; 125 M tags/s for the 125 MHz grade | 117.51 M tags/s (signoff-2, b226386) | 117.51 M tags/s (signoff-eco-1, 9502efe) | 117.51 M tags/s (signoff-compact-1, 17c0043) | 125.00 M tags/s against 125 (signoff-fast-1, 1e9eca1) |
| Coverage | 90% lines and branches | 100%, 99.3% (signoff-2, b226386) | 100%, 99.3% (signoff-eco-1, 9502efe) | 100%, 99.3% (signoff-compact-1, 17c0043) | 100%, 99.3% (signoff-fast-1, 1e9eca1) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (signoff-2, b226386); 28 of 30 with the testbench after 1.0 (signoff-tb-1) | 27 of 30, 18 of 20 (signoff-eco-1, 9502efe); 28 of 30 with the testbench after 1.0 (release-2, 1cd5a2f) | 28 of 30, 18 of 20 (signoff-compact-1, 17c0043) | 27 of 30, 18 of 20 (signoff-fast-1, 1e9eca1); mutant 25 survives only at 8.0 ns (design review GR-2) |
| Cells | 48,000 planned, at most 72,000 | 47,988 synthesized, 45,357 without buffers and ties (signoff-2, b226386) | same netlist, 3,384 cells added by the ECO (eco-2) | 50,475 synthesized, 47,643 without buffers and ties (signoff-compact-1, 17c0043) | 50,580 synthesized, 47,820 without buffers and ties (signoff-fast-1, 1e9eca1) |
| Power, workload, typical corner | | 33.62 mW (signoff-2, b226386) | 34.12 mW (signoff-eco-1, 9502efe) | 34.65 mW (signoff-compact-1, 17c0043) | 36.64 mW at 8.0 ns (signoff-fast-1, 1e9eca1) |

The planned size was corrected from the first estimate of about 32,000 cells to 48,000 after the first synthesis, at REORDER_DEPTH 10, the least depth of the operating range (runs/synth-1.rst). In 1.0 the tag strip stays a routing channel: a region for the merge logic under the tag pins was tried at placement and not adopted (runs/region-1.rst). The compact derivative places 6% of its cells in its strip (specification, section Compact derivative).

Open points, none of which a sign-off check measures:

* The IR drop assumes that the chip feeds every TopMetal1 strap at both ends, where the strap meets the core ring.
* The kit's density rules were not run, and the block has no metal fill. Fill is left to the chip.
* Four mutants survive the testbench in the sign-off draw, and none can be reached within the interface rules: a stale-tag compare in the tree stuck at 0 (numbers 5 and 90), and a tagger's `tag_valid` and the tree's `stale_present` without reset (24 and 106), which load 0 at the first edge of a reset. A fifth, the register request's first synchronizer flop without reset (10), is caught by `+test=resets` since the commit after 1.0 (runs/mutants-1.rst).
* The timing models have been read back against the block's own budgets, not timed inside a chip top. `scan_en` and `test_mode` have no arcs; the scan-enable network's latency and slew at the slow corner are given for each database instead (doc/integration.rst, up to 9.45 ns in the 125 MHz grade).
* The 125 MHz grade's bench runs at 8.0 ns do not exercise the calibration run's race of a window's abandon against its timeout, since the locked testbench places the disable write in `reg_clk` periods, and mutant 25 of the timeout condition survives there; the 8.51 ns runs of the other configurations catch it on the same RTL. The workload run's check of the offered rate reads its threshold as 100 M hits/s, which is 106 M hits/s at 8.0 ns (design review GR-1 and GR-2).
* The 125 MHz grade's database is signed off at 8.0 ns only. Under the compact derivative's configuration at 8.51 ns it passed every design check (run fast-at-compact-1, setup +1.563 ns) but ended in SIGNOFF FAIL on the record check, for which that copied configuration has no row, so the 117.5 MHz parts of the next revision take the compact derivative (doc/integration.rst).
* The compact derivative starts at 70.19% utilization, not the 53% that set 1.0's outline at RTL freeze, because its outline is the chip's slot, the die-area goal of its limits (design review, CD-1).

Every run is in [runs/runs.csv](runs/runs.csv), and the runs that decided something have a record beside it.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|---|
| `make ci` | the test command of CI: sign-off of the testbench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, early sign-off and the floorplan check, then the compact derivative and the 125 MHz grade through global placement, each with its floorplan check and early sign-off (12 minutes in run ci-fast-2) |
| `make bench` | the twelve testbench runs on the RTL |
| `make ci-flow` | synthesis, floorplan, scan, power grid and global placement into `build/schist_ttm/` |
| `make views` | the hand-off views of the frozen block into `build/schist_ttm/views/` |
| `make eco` | the ECO for the late kit update on the frozen database, into `build/eco/` ([eco/README.rst](eco/README.rst)) |
| `make eco-views`, `make eco-checks` | the hand-off views of the ECO database, and the project's own checks on it |
| `make compact-gds`, `make compact-views`, `make compact-checks` | the compact derivative's layout into `build/schist_ttm_compact/`, its hand-off views, and the project's own checks on it; `make compact-STEP` runs any step of the flow for it |
| `make fast-gds`, `make fast-views`, `make fast-checks` | the 125 MHz grade's layout into `build/schist_ttm_fast/`, its hand-off views, and the project's own checks on it; `make fast-STEP` runs any step of the flow for it |
| `make scan-enable-figures` | latency and slew of the scan-enable network in each of the four databases (doc/integration.rst) |
| `make signoff` | every stage from a clean checkout to GDS and the views, then side by side the whole sign-off of the frozen block with the project's own checks ([checks/README.rst](checks/README.rst)), the ECO with its views, its whole sign-off and its own checks, and the compact derivative and the 125 MHz grade, each with its views, whole sign-off and own checks; `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` may be a link to a cache folder. Each stage runs again when the content of its inputs changes. The synthesis stage holds the thread count among its settings, so the flow is built at `THREADS=8` (the default) and repeats exactly at that count.
