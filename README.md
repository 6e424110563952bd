# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It takes eight channels from the abutting tapped-delay-line TDC front end, calibrates each hit's fine time by code density in eight two-port SRAMs, adds a per-channel skew offset, drops hits inside the detector dead time, flags afterpulses, and merges the accepted hits through per-channel reorder queues and an eight-leaf tournament tree into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz) with a 25 ns register port.

![Routed layout](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the hand-off views that `make views` writes, are in [doc/integration.rst](doc/integration.rst). The RTL is frozen at commit c430d84.

## Status

The frozen design is signed off: the whole sign-off run signoff-1 (commit 77994f9, RTL frozen at c430d84) ended in SIGNOFF PASS with the project's own checks passing. The block as a whole is **not signed off**, because the ECO for the late kit update is not signed off yet; the open items are in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner, 5% OCV, both modes | 8.51 ns met | +1.122 ns (func), +5.508 ns (shift) | signoff-1, 77994f9 |
| Hold at slow and fast corners, both modes | met | +0.121 ns (fast corner) | signoff-1, 77994f9 |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass | signoff-1, 77994f9 |
| Skew at port registers | within limit | 0.078 ns; register skew 0.197 ns | signoff-1, 77994f9 |
| Starting utilization | 53% | 52.80% at the floorplan; 56.91% routed | route-3, e92e9c5 |
| Outline | 2:1 | 2525.04 x 1262.52 um | route-3, e92e9c5 |
| Static IR drop | 3% per rail | 0.23% (VDD), 0.22% (VSS) | signoff-1, 77994f9 |
| Hold buffers | under 8% of cell area | 0.77% | route-3, `make checks`, d91a35c |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS clean | signoff-1, 77994f9 |
| Sustained hit rate | 100 M hits/s | 109.77 M tags/s delivered, none lost | signoff-1, 77994f9 |
| Merge rate | 117.5 M tags/s | 117.51 M tags/s | signoff-1, 77994f9 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.3% branches; 27 of 30, 18 of 20 | signoff-1, 77994f9 |
| Cells | 48,000 planned at REORDER_DEPTH 10 (first estimate about 32,000; reasons in runs/synth-1.rst) | 47,988 | signoff-1, 77994f9 |
| ECO for the late kit update | every target at 12% more capacitance, no withdrawn cell | no withdrawn cell; setup +0.680 ns, hold +0.117 ns at the raised capacitance; whole ECO sign-off not finished (runs/eco-1.rst) | eco-1, a04e051 |

Every run is in [runs/runs.csv](runs/runs.csv), and the runs that decided something have a record beside it.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the testbench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make bench` | the twelve testbench runs on the RTL |
| `make ci-flow` | synthesis, floorplan, scan, power grid and global placement into `build/schist_ttm/` |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, the project's own checks ([checks/README.rst](checks/README.rst)), then the ECO and its sign-off |
| `make eco` | the ECO for the late kit update on the frozen database, into `build/eco/` ([eco/README.rst](eco/README.rst)) |

`build/` may be a link to a cache folder. Each stage runs again when the content of its inputs changes.
