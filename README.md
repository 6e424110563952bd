# Schist-TTM

Schist-TTM is the photon time-tag calibration and merge block of a discrete-variable QKD receiver chip. It takes eight channels from the abutting tapped-delay-line TDC front end, calibrates each hit's fine time by code density in eight two-port SRAMs, adds a per-channel skew offset, drops hits inside the detector dead time, flags afterpulses, and merges the accepted hits through per-channel reorder queues and an eight-leaf tournament tree into one time-ordered stream of 48-bit tags. It is built flat on IHP SG13G2 at 8.51 ns (117.5 MHz) with a 25 ns register port.

![Routed layout](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings with the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the hand-off views that `make views` writes, are in [doc/integration.rst](doc/integration.rst). The RTL is frozen at commit c430d84.

## Status

The block is **not signed off**. Both modes are routed to GDS and have been through whole sign-off runs; the open items are listed in [signoff/pending](signoff/pending) with their figures. The ECO for the late kit update has not been started.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner, 5% OCV, both modes | 8.51 ns met | +1.122 ns (func), +5.51 ns (shift) | route-3 whole sign-off, e92e9c5 |
| Hold at slow and fast corners, both modes | met | +0.121 ns (fast corner) | route-3 whole sign-off, e92e9c5 |
| Uncertainty, port budgets, drivers and loads | as specified | sdc, constrained, exceptions pass | route-3 whole sign-off, e92e9c5 |
| Register skew at port registers | within limit | 0.078 ns; register skew 0.197 ns | route-3 whole sign-off, e92e9c5 |
| Starting utilization | 53% | 52.80% at the floorplan; 56.91% routed | route-3, e92e9c5 |
| Outline | 2:1 | 2525.04 x 1262.52 um | route-3, e92e9c5 |
| Static IR drop | 3% per rail | 0.23% (VDD), 0.22% (VSS) | route-3 whole sign-off, e92e9c5 |
| Hold buffers | under 8% of cell area | 0.77% | route-3, `make checks`, d91a35c |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS clean | route-3 whole sign-off, e92e9c5 |
| Sustained hit rate | 100 M hits/s | 109.77 M tags/s delivered, none lost | bench, 372fda2 |
| Merge rate | 117.5 M tags/s | 117.51 M tags/s | bench, 372fda2 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.3% branches; 28 of 30, 18 of 20 | route-3 whole sign-off, e92e9c5 |
| Cells | about 32,000 | 47,988 at REORDER_DEPTH 10, the least depth of the operating range (runs/synth-1.rst) | route-3, e92e9c5 |
| ECO for the late kit update | every target at 12% more capacitance, no withdrawn cell | not started | |

The whole sign-off run of route-3 (62 minutes) passed every check but `record`, which needs the figures of a first run in `runs/signoff.csv`.

Every run is in [runs/runs.csv](runs/runs.csv), and the runs that decided something have a record beside it.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the testbench, coverage and mutants, the flow through global placement, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make bench` | the twelve testbench runs on the RTL |
| `make ci-flow` | synthesis, floorplan, scan, power grid and global placement into `build/schist_ttm/` |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the project's own checks ([checks/README.rst](checks/README.rst)) |

`build/` may be a link to a cache folder. Each stage runs again when the content of its inputs changes.
