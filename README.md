# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It takes eight channels from the abutting tapped-delay-line TDC front end, calibrates each hit's fine time by code density in eight two-port SRAMs, adds a per-channel skew offset, drops hits inside the detector dead time, flags afterpulses, and merges the accepted hits through per-channel reorder queues and an eight-leaf tournament tree into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz) with a 25 ns register port, and at 8.0 ns (125 MHz) for the chip's faster grade.

<img src="runs/layout-sp.png" alt="Routed layout of the single-port lookup derivative, with its 96 spare groups marked in orange" width="560">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the database that each chip part takes and its hand-off views, are in [doc/integration.rst](doc/integration.rst). The RTL is frozen at commit c430d84. Eight databases are built from it: the frozen block; its ECO for the kit's late release ([eco/README.rst](eco/README.rst)), which the current chip takes; the compact derivative in the 2200 x 1100 um slot of the next revision, its 125 MHz grade, and the grade's low-power level, whose clock gates come from a patch on a copy of the RTL ([lp/README.rst](lp/README.rst)); and, on the compact derivative and the low-power level, which carry spare cells, the metal-only change that adds `STATUS.TAGS_LOST` ([eco/tags_lost/README.rst](eco/tags_lost/README.rst)). The next revision's 117.5 MHz parts take the compact derivative with the change, and its 125 MHz parts the low-power level with the change. Its cost-reduced 117.5 MHz parts take the eighth, the single-port lookup derivative `schist_ttm_sp` in 2,200,000 um2, whose four lookup tables are single-port macros that one port shares between hit lookups, sweep writes and register accesses, from a patch of its own on a copy of the RTL with the change ([sp/README.rst](sp/README.rst)). The picture above marks the spare groups of the single-port derivative. The change's nets are drawn in [runs/layout-eco-lp.png](runs/layout-eco-lp.png), and the other layouts in [runs/layout-lp.png](runs/layout-lp.png), [runs/layout.png](runs/layout.png), [runs/layout-compact.png](runs/layout-compact.png) and [runs/layout-fast.png](runs/layout-fast.png).

## Status

Release 1.5 is commit 19cad28, tagged `1.5`. It adds the single-port lookup derivative `schist_ttm_sp` for the next revision's cost-reduced 117.5 MHz parts, in 2097.60 x 1048.80 um (2,199,963 um2 against their 2,200,000 um2). Its four lookup tables are single-port macros, 45,310 um2 each against 88,482 um2, whose one port serves hit lookups first, then sweep writes and register accesses, with a bound of 63 cycles (specification, section Single-port lookup derivative). It carries `STATUS.TAGS_LOST` in its RTL and 96 spare groups, and was signed off at every limit of the compact derivative by run signoff-sp-2 (commit e204763): +1.060 ns setup, +0.103 ns hold, 35.57 mW (runs/sp-1.rst). The shared port has its own proof (`make sp-port-check`), a lockstep comparison with the frozen RTL and the change, and a testbench patch of its own. Run release-6 rebuilt all eight databases from a fresh clone of 19cad28 with an empty `build/` and `HOME` in one `make signoff SIGNOFF_FLAGS=--release` (137 minutes), passed the release bars on all eight with every own check, left the seven layouts of 1.4 identical by SHA-256, and reproduced the new column (runs/release-6.rst). Closed in 1.5: the level at every limit, its checks, views, integration notes and CI. Open: the points below, two of which (mutant 92 and the bench's `BOUND` after the `+sp` phases' reset) were mended after the tag. Release 1.4 is commit d3976af, tagged `1.4`: The compact derivative and the low-power level, which the next revision's parts take, now carry 90 groups of spare cells, 1.98% of the rows (runs/spares-1.rst), and were signed off again at their own limits by runs signoff-compact-2 and signoff-lp-3 (commit 2e1a349). `STATUS.TAGS_LOST` was then taken on each as a metal-only ECO from 43 spare cells and 16 or 19 spare buffers, with no cell added or moved, and signed off with its base layers held by runs signoff-compact-eco-2 and signoff-lp-eco-2 (commit c4c062d, runs/metal-eco-1.rst); the low-power level draws 19.63 mW with the change against its goal of 25.5 mW. Run release-5 rebuilt all seven databases from a fresh clone, passed the release bars on all seven with the 52 own checks, left the three layouts of 1.3 that this release does not change identical, and rebuilt the four new ones identical to those of the table (runs/release-5.rst). Closed in 1.4: the spare cells, the change at every limit of both levels, their views, integration notes and CI. Open: the points below.

- Release 1.4 (d3976af) added the spare cells and the `TAGS_LOST` change on the next revision's two databases (runs/release-5.rst).
- Release 1.3 (28ea546) added the low-power level of the 125 MHz grade (runs/release-4.rst).
- Release 1.2 (1b20e59) added the 125 MHz grade (runs/release-3.rst).
- Release 1.1 (1cd5a2f) added the compact derivative (runs/release-2.rst).
- Release 1.0 (ce7c615) is the frozen block and its ECO for the kit update (runs/release-1.rst).

Nothing is open in `signoff/pending`. The table gives the databases that a chip part takes and the frozen block. The figures of the compact derivative and the low-power level with spares are in runs/spares-1.rst, with the 125 MHz grade beside them in runs/release-5.rst, and those of 1.1 to 1.3 in their release records.

| Target | Limit | Frozen block | ECO database (current chip: kit update, 12% more capacitance) | Compact derivative with `TAGS_LOST` (next revision, 117.5 MHz parts) | Low-power level with `TAGS_LOST` (next revision, 125 MHz parts) | Single-port lookup derivative (next revision, cost-reduced 117.5 MHz parts) |
|---|---|---|---|---|---|---|
| Core clock setup, slow corner, 5% OCV | 8.51 ns met; 8.0 ns for the low-power level | +1.122 ns func, +5.508 ns shift (signoff-2, b226386) | +0.697 ns func, +5.403 ns shift (signoff-eco-1, 9502efe) | +1.004 ns func, +4.114 ns shift (signoff-compact-eco-2, c4c062d) | +0.706 ns func at 8.0 ns, +3.733 ns shift (signoff-lp-eco-2, c4c062d) | +1.060 ns func, +5.092 ns shift (signoff-sp-2, e204763) |
| Hold at every corner, both modes | met | +0.121 ns, fast corner (signoff-2, b226386) | +0.110 ns, fast corner (signoff-eco-1, 9502efe) | +0.114 ns, fast corner (signoff-compact-eco-2, c4c062d) | +0.110 ns, fast corner (signoff-lp-eco-2, c4c062d) | +0.103 ns, fast corner (signoff-sp-2, e204763) |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass (signoff-2, b226386) | pass (signoff-eco-1, 9502efe) | pass (signoff-compact-eco-2, c4c062d) | pass (signoff-lp-eco-2, c4c062d) | pass (signoff-sp-2, e204763) |
| Skew at port registers, slow corner | 0.5 ns func, 1.2 ns shift | 0.078 ns func, 0.078 ns shift (signoff-2, b226386) | 0.094 ns func, 0.098 ns shift (signoff-eco-1, 9502efe) | 0.077 ns func, 0.078 ns shift (signoff-compact-eco-2, c4c062d) | 0.117 ns func, 0.127 ns shift (signoff-lp-eco-2, c4c062d) | 0.087 ns func, 0.122 ns shift (signoff-sp-2, e204763) |
| Register clock skew, slow corner |  | 0.218 ns (`make checks`, b226386) | 0.213 ns (`make eco-checks`, 9502efe) | 0.216 ns (`make compact-eco-checks`, c4c062d) | 0.293 ns (`make lp-eco-checks`, c4c062d) | 0.223 ns (`make sp-checks`, e204763) |
| Starting utilization | 53% | 52.80% at the floorplan (route-3) | same layout | 70.19% at the floorplan, 70.83% placed without spares and 72.22% with them (spares-3); the slot | 69.47% at the floorplan, 70.11% placed without spares and 71.50% with them (spares-3); the slot | 70.18% at the floorplan, 70.90% placed without spares and 72.54% with them (sp-5); the 2,200,000 um2 outline |
| Utilization, routed |  | 56.91% (`make checks`, b226386) | 57.13% (`make eco-checks`, 9502efe) | 76.77% without spares (`make compact-eco-checks`), 78.16% with them (signoff-compact-eco-2, c4c062d) | 76.49% without spares (`make lp-eco-checks`), 77.88% with them (signoff-lp-eco-2, c4c062d) | 76.46% without spares (`make sp-checks`), 78.10% with them (signoff-sp-2, e204763) |
| Outline | 2:1, die at most 3,187,914 um2 (1.0), 2,420,000 um2 (next revision), 2,200,000 um2 (cost-reduced parts) | 2525.04 x 1262.52 um (signoff-2, b226386) | unchanged, frozen check (signoff-eco-1, 9502efe) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-compact-eco-2, c4c062d) | 2200.00 x 1100.00 um, die at most 2,420,000 um2 met (signoff-lp-eco-2, c4c062d) | 2097.60 x 1048.80 um, die at most 2,200,000 um2 met with 2,199,963 um2 (signoff-sp-2, e204763) |
| Base layers under a metal-only change | unchanged | | | base layers, pins, pin order and outline unchanged: 0 cells added, 0 moved, 195 nets routed again (signoff-compact-eco-2, c4c062d) | base layers, pins, pin order and outline unchanged: 0 cells added, 0 moved, 196 nets routed again (signoff-lp-eco-2, c4c062d) | |
| Static IR drop | 3% per rail | 0.23% VDD, 0.22% VSS (signoff-2, b226386) | 0.23% VDD, 0.22% VSS (signoff-eco-1, 9502efe) | 0.20% VDD, 0.19% VSS (signoff-compact-eco-2, c4c062d) | 0.14% VDD, 0.13% VSS (signoff-lp-eco-2, c4c062d) | 0.23% VDD, 0.24% VSS (signoff-sp-2, e204763) |
| Hold buffers | under 8% of cell area | 0.77% (`make checks`, b226386) | 0.76% (`make eco-checks`, 9502efe) | 2.01% (`make compact-eco-checks`, c4c062d) | 1.95% (`make lp-eco-checks`, c4c062d) | 1.08% (`make sp-checks`, e204763) |
| DRC and LVS | clean | 0 markers, LVS clean (signoff-2, b226386) | 0 markers, LVS clean (signoff-eco-1, 9502efe) | 0 markers, LVS clean (signoff-compact-eco-2, c4c062d) | 0 markers, LVS clean (signoff-lp-eco-2, c4c062d) | 0 markers, LVS clean (signoff-sp-2, e204763) |
| Withdrawn cells | none in the ECO and all later databases | 3,332 XOR2 and XNOR2 | none (signoff-eco-1 and `make eco-checks`, 9502efe) | none (signoff-compact-eco-2 and `make compact-eco-checks`, c4c062d) | none (signoff-lp-eco-2 and `make lp-eco-checks`, c4c062d) | none (signoff-sp-2, e204763 and `make sp-checks`) |
| Sustained hit rate | 100 M hits/s | 109.78 M tags/s, none lost (signoff-2, b226386) | 109.78 M tags/s (signoff-eco-1, 9502efe) | 109.78 M tags/s (signoff-compact-eco-2, c4c062d) | 116.78 M tags/s at 8.0 ns (signoff-lp-eco-2, c4c062d) | 109.78 M tags/s (signoff-sp-2, e204763) |
| Merge rate | 117.5 M tags/s; 125 M tags/s at 8.0 ns | 117.51 M tags/s (signoff-2, b226386) | 117.51 M tags/s (signoff-eco-1, 9502efe) | 117.51 M tags/s (signoff-compact-eco-2, c4c062d) | 125.00 M tags/s (signoff-lp-eco-2, c4c062d) | 117.51 M tags/s (signoff-sp-2, e204763) |
| `STATUS.TAGS_LOST` | set within 4 cycles of a counted drop, write 1 to clear | | | twelve runs with the three `+lost` phases pass (signoff-compact-eco-2, c4c062d) | the same (signoff-lp-eco-2, c4c062d); lockstep with the frozen RTL and the change, 0 mismatches in 16,644,845 comparisons (`make lp-eco-checks`, c4c062d) | in the RTL: twelve runs with the three `+lost` and the three `+sp` phases pass (signoff-sp-2, e204763); the shared port proved by k-induction (`make sp-port-check`) and in lockstep with the frozen RTL and the change up to the first port wait, 0 mismatches in 245,417 cycles (`make sp-checks`, e204763) |
| Coverage | 90% lines and branches | 100%, 99.3% (signoff-2, b226386) | 100%, 99.3% (signoff-eco-1, 9502efe) | 100%, 99.4% (signoff-compact-eco-2, c4c062d) | 100%, 99.3% (signoff-lp-eco-2, c4c062d) | 99.1%, 97.3% (signoff-sp-2, e204763) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (signoff-2, b226386); 28 of 30 with the testbench after 1.0 (signoff-tb-1) | 27 of 30, 18 of 20 (signoff-eco-1, 9502efe); 28 of 30 with the testbench after 1.0 (release-2, 1cd5a2f) | 28 of 30, 18 of 20 (signoff-compact-eco-2, c4c062d) | 27 of 30, 18 of 20 (signoff-lp-eco-2, c4c062d); mutant 29 survives only at 8.0 ns (design review LP-4) | 28 of 30, 17 of 20 (signoff-sp-2, e204763); mutant 92, a bound that fires early, survives this draw (below) |
| Cells | 48,000 planned, at most 72,000 | 47,988 synthesized, 45,357 without buffers and ties (signoff-2, b226386) | same netlist, 3,384 cells added by the ECO (eco-2) | 50,334 synthesized, 47,692 without buffers and ties, 2,070 spare cells apart (signoff-compact-eco-2, c4c062d) | 48,005 synthesized, 45,771 without buffers and ties, 2,070 spare cells apart (signoff-lp-eco-2, c4c062d) | 51,602 synthesized, 49,151 without buffers and ties, 2,208 spare cells apart (signoff-sp-2, e204763) |
| Power, workload, typical corner | 25.5 mW for the low-power level | 33.62 mW (signoff-2, b226386) | 34.12 mW (signoff-eco-1, 9502efe) | 35.23 mW (signoff-compact-eco-2, c4c062d) | 19.63 mW at 8.0 ns (signoff-lp-eco-2, c4c062d); 19.50 mW before the change (signoff-lp-3, 2e1a349) | 35.57 mW (signoff-sp-2, e204763) |

The planned size was corrected from the first estimate of about 32,000 cells to 48,000 after the first synthesis, at REORDER_DEPTH 10, the least depth of the operating range (runs/synth-1.rst).

Open points, none of which a sign-off check measures:

* The IR drop assumes that the chip feeds every TopMetal1 strap at both ends, where the strap meets the core ring.
* The kit's density rules were not run, and the block has no metal fill. Fill is left to the chip.
* Four mutants survive the testbench in the sign-off draw of the 8.51 ns levels, and none can be reached within the interface rules: a stale-tag compare in the tree stuck at 0 (numbers 5 and 90), and a tagger's `tag_valid` and the tree's `stale_present` without reset (24 and 106), which load 0 at the first edge of a reset (runs/mutants-1.rst). The same four survive the low-power level's draw as 5, 90, 28 and 106.
* The bench runs at 8.0 ns of the grade and of its low-power level do not exercise the calibration run's race of a window's abandon against its timeout, since the locked testbench places the disable write in `reg_clk` periods, and the mutant of the timeout condition survives there (25 in the grade's draw, 29 in the level's). The 8.51 ns runs catch it: those of the other configurations on the frozen RTL, and `make lp-bench-851` and `make lp-eco-bench-851` on the level's copies. The workload run's check of the offered rate reads its threshold as 100 M hits/s, which is 106 M hits/s at 8.0 ns (design review GR-1, GR-2 and LP-4).
* The lockstep comparisons of the level and of its change start both designs from zero. From a random start the register ports differ until the first `reg_clk` edge and the first read, so no random start is compared (checks/README.rst).
* The testbench cannot see the cycle in which a drop is counted, so it checks `TAGS_LOST` against reads and clears within a window of 16 cycles and the two-cycle timing only relative to a clear (the single-drop alignment of `+lost=clear`). An extra register stage in the set path, which moves reads and clears alike, would pass it; equivalence with the RTL patch, which has none, rules that out in the layouts.
* The change's first-level registers take the enables of the drop counters' clock gates, which are the strobe or the reset, so they differ from the RTL's strobes only while their own reset holds them at 0, which equivalence proved (runs/metal-eco-1.rst).
* The spares reach every row within about 110 um but for the tops of the three channels (up to 186 um), whose rows lie under a 10% blockage, and the rows in the halos beside the lookup macros (154 um). The register block's neighbourhood has no NOR3 left after this change (doc/integration.rst).
* The timing models have been read back against the block's own budgets, not timed inside a chip top. `scan_en` and `test_mode` have no arcs; the scan-enable network's latency and slew at the slow corner are given for each database instead (doc/integration.rst).
* The 125 MHz grade and its low-power level are signed off at 8.0 ns only, so the 117.5 MHz parts of the next revision take the compact derivative (doc/integration.rst).
* The compact derivative and the later databases start at about 70% utilization, not the 53% that set 1.0's outline at RTL freeze, because their outline is the chip's slot (design review, CD-1).

* Mutant 92 of the single-port derivative's sign-off draw, whose bound's counter is cleared to 32 and forces a request after 31 cycles of waiting instead of 63, survived the testbench of release 1.5 (signoff-sp-2), which checked the sweep and table-access times against upper limits only. After the release, `+sp=bound` also checks that a forced sweep has not ended 15,621 cycles after the window's last hit and that a forced read takes at least 628.1 ns, and `make sp-bound-bad` shows that run failing on that mutant; the sign-off's draw has not been run again with it.
* In release 1.5 the single-port derivative's `+sp` phases left the bench's watermark limit at the host test's last `BOUND` after their core reset, which returns `BOUND` to 16. The twelve listed runs pass with it, but `+sp=bound` after the traffic runs of seeds 3 and 5 failed on tags that correctly left 25 cycles after capture. After the release the phases set `BOUND` to 16 after their reset, and the twelve runs and those two pass (build/sp-bench-fix).
* The single-port derivative's lockstep comparison stops at the first cycle in which a sweep write or a register access waits for a lookup, or a `LOOKUP` access starts, so it compares 245,417 cycles of the twelve runs, 1,420 of them in the calibration run (checks/README.rst). Beyond that point the bench, the proof and equivalence with the level's RTL stand in.
* The bench's check of repeated lookups uses the linear fine time, so that a repeat takes the right table word is shown by the proof (`lookup_word`) and the lockstep comparison, not by the bench.
* Where the TDC breaks the dead-time rule with hits in consecutive cycles, a table access of the single-port derivative can take up to 16,456 `core_clk` cycles (140 us), and forced port cycles can add queue drops on either channel of a pair (interface description, section Single-port lookup derivative).
* The single-port derivative's global route left 6 tracks over on 2 cells in the merge logic beside lookup macro 3, which the detailed router cleared with 0 violations (runs/sp-1.rst).

Every run is in [runs/runs.csv](runs/runs.csv), and the runs that decided something have a record beside it.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|---|
| `make ci` | the test command of CI: sign-off of the testbench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, early sign-off and the floorplan check, then the compact derivative, the 125 MHz grade, its low-power level and the single-port derivative through global placement, all but the grade with their spare cells, each with its floorplan check and early sign-off, the low-power level's lockstep comparison, and the single-port derivative's proof and lockstep comparison, in three parts side by side (17.6 minutes beside a sign-off in run ci-sp-1). The changed databases need a routed level and stay out of CI. |
| `make bench` | the twelve testbench runs on the RTL |
| `make ci-flow` | synthesis, floorplan, scan, power grid and global placement into `build/schist_ttm/` |
| `make views` | the hand-off views of the frozen block into `build/schist_ttm/views/` |
| `make eco`, `make eco-views`, `make eco-checks` | the ECO for the late kit update on the frozen database into `build/eco/`, its views, and the project's own checks on it |
| `make compact-gds`, `make compact-views`, `make compact-checks` | the compact derivative's layout with its spare cells into `build/schist_ttm_compact/`, its views and its own checks; `make compact-STEP` runs any step of the flow for it, and `make compact-spares-check` holds every stage to the spare stage's record |
| `make fast-gds`, `make fast-views`, `make fast-checks` | the same for the 125 MHz grade in `build/schist_ttm_fast/` (`make fast-STEP`) |
| `make lp-gds`, `make lp-views`, `make lp-checks` | the same for the low-power level in `build/schist_ttm_lp/`, on the copy of the RTL that `make lp-rtl` patches; its checks end with `make lp-lockstep` and `make lp-bench-851` (`make lp-STEP`) |
| `make compact-eco`, `make compact-eco-views`, `make compact-eco-checks`, `make compact-eco-picture` | the `TAGS_LOST` change on the compact derivative's routed database into `build/schist_ttm_compact_eco/`, its views, its own checks and the picture of its nets; `make compact-eco-synth` resynthesizes the changed RTL copy |
| `make sp-layout`, `make sp-views`, `make sp-checks`, `make sp-port-check`, `make sp-lockstep` | the single-port lookup derivative from the frozen RTL with the change's patch and `sp/rtl.patch` (`make sp-rtl`) into `build/schist_ttm_sp/`, its views, its own checks, the shared port's proof and the lockstep comparison with the frozen RTL and the change; `make sp-port-check-bad` and `make sp-lockstep-bad` show both failing on a fault (`make sp-STEP`) |
| `make lp-eco`, `make lp-eco-views`, `make lp-eco-checks`, `make lp-eco-picture` | the same for the low-power level in `build/schist_ttm_lp_eco/`; its checks end with `make lp-eco-lockstep` and `make lp-eco-bench-851` |
| `make lp-power-estimate POWER_STAGE=4_cts` | the flow's power estimate of a stage at the workload's activity (specification, Low-power level), spare cells as a group of their own |
| `make scan-enable-figures` | latency and slew of the scan-enable network in each of the eight databases (doc/integration.rst) |
| `make signoff` | every stage from a clean checkout to GDS and the views, then the whole sign-off and the project's own checks ([checks/README.rst](checks/README.rst)) of the frozen block, the ECO, the compact derivative, the 125 MHz grade, its low-power level, the two changed databases and the single-port derivative; `SIGNOFF_FLAGS=--release` applies the release bars |

`make signoff` builds each level's layout once, then runs the eight sign-offs at most four at a time (`SIGNOFF_LEVELS=4`), which fits a 47 GB machine with little to spare: in run release-6 it took 137 minutes with the layouts, and four sign-offs side by side used at most 45 GB and left 1 GB available, so `SIGNOFF_LEVELS=3` is safer on a machine that runs anything else. In run release-5, with seven, four sign-offs side by side used at most 42.6 GB and left 5.7 GB available, and the sign-offs took 104 minutes after 18.5 minutes of layouts. `build/` may be a link to a cache folder. Each stage runs again when the content of its inputs changes. The synthesis stage holds the thread count among its settings, so the flow is built at `THREADS=8` (the default) and repeats exactly at that count.
