Release run of 1.1 from a fresh clone
=====================================

Run release-2 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 1cd5a2f (tag
``1.1``) with an empty ``build/``, on 15 cores. It rebuilt the frozen block from the RTL to the GDS and
its views, and then ran three jobs side by side: the whole sign-off of the frozen block with ``make
checks``; the ECO, its views, its whole sign-off and ``make eco-checks``; and the compact derivative from
synthesis to the GDS, its views, its whole sign-off and ``make compact-checks``. Every sign-off run
applied the release bars, under which nothing may be open. The target ended with status 0 after 43
minutes (2,555 s).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check passed: build/schist_ttm_compact/3_place.def
   PASS check-withdrawn-cells: none of 4 withdrawn cells among 110584 instances and 423 called layouts
   exit 0 after 2555 s

The rebuilt layouts of release 1.0 are unchanged: the synthesized netlist of the frozen block
(``1395f4bc...``), its final DEF (``d68c4116...``) and the ECO's final DEF (``84bf0eb3...``) have the
SHA-256 of route-3 and eco-2, as in release-1. The compact derivative's netlist and final DEF have the
SHA-256 of the layout that signoff-compact-1 signed off (``f834f362...`` and ``2ba59686...``). The
record check held every main figure of the three runs within 2% of ``runs/signoff.csv``, and all
twenty-one of the project's own checks passed (six on each database, the withdrawn cells on the ECO and
the derivative, and the derivative's floorplan check).

================================ ============== ============== ===================
Figure (release-2)               Frozen block   ECO database   Compact derivative
================================ ============== ============== ===================
Setup, func, slow                +1.122 ns      +0.697 ns      +0.842 ns
Hold, fast                       +0.121 ns      +0.110 ns      +0.107 ns
Port register skew, func, all    0.078, 0.078   0.094, 0.098   0.111, 0.111 ns
Power, workload                  33.62 mW       34.12 mW       34.65 mW
Static IR drop, VDD and VSS      0.23%, 0.22%   0.23%, 0.22%   0.20%, 0.19%
Sustained hits, merge rate       109.78, 117.51 109.78, 117.51 109.78, 117.51
Utilization, hold cells          56.91%, 0.77%  57.13%, 0.76%  76.83%, 1.95%
Register clock skew, slow        0.218 ns       0.213 ns       0.215 ns
Mutants caught                   28 of 30, 18   28 of 30, 18   28 of 30, 18 of 20
                                 of 20          of 20
DRC markers                      0              0              0
================================ ============== ============== ===================

Every figure equals the README's at commit 1cd5a2f, with one difference: the README gave 27 of 30
mutants for the frozen and ECO runs signoff-2 and signoff-eco-1, which ran the testbench of release
1.0. The testbench after 1.0 catches mutant 10 as well (run signoff-tb-1), so these runs caught 28.
The port register skew is reported as the functional item and as the figure over both modes, which
release-2 reproduced to the last digit (0.094 and 0.098 ns on the ECO database).

At a release of over 10,000 cells the sign-off leaves the kit's extra DRC rules out; the recorded runs
signoff-2, signoff-eco-1 and signoff-compact-1 ran them and found no marker. Density rules were not run.
