Release run of 1.2 from a fresh clone
=====================================

Run release-3 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 1b20e59 (tag
``1.2``) with an empty ``build/``, on 15 cores. It rebuilt the frozen block from the RTL to the GDS and
its views, and then ran four jobs side by side: the whole sign-off of the frozen block with ``make
checks``; the ECO, its views, its whole sign-off and ``make eco-checks``; the compact derivative from
synthesis to the GDS, its views, its whole sign-off and ``make compact-checks``; and the same for the
125 MHz grade with ``make fast-checks``. Every sign-off run applied the release bars, under which
nothing may be open. The target ended with status 0 after 70 minutes (4,181 s).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check passed: build/schist_ttm_fast/3_place.def
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check passed: build/schist_ttm_compact/3_place.def
   exit 0 after 4181 s

The layouts of releases 1.0 and 1.1 are unchanged: the frozen block's synthesized netlist
(``1395f4bc...``) and final DEF (``d68c4116...``), the ECO's final DEF (``84bf0eb3...``) and the
compact derivative's final DEF (``2ba59686...``) have the SHA-256 of release-2. The grade's netlist
and final DEF have the SHA-256 of the layout that signoff-fast-1 signed off (``ee01b1c2...`` and
``6a7c298f...``). The record check held every main figure of the four runs within 2% of
``runs/signoff.csv``, and all twenty-nine of the project's own checks passed (six on each database,
the withdrawn cells on the ECO, the derivative and the grade, and the floorplan checks of the
derivative and the grade).

================================ ============== ============== ============== ==============
Figure (release-3)               Frozen block   ECO database   Compact        125 MHz grade
================================ ============== ============== ============== ==============
Core clock                       8.51 ns        8.51 ns        8.51 ns        8.0 ns
Setup, func, slow                +1.122 ns      +0.697 ns      +0.842 ns      +1.053 ns
Hold, fast                       +0.121 ns      +0.110 ns      +0.107 ns      +0.124 ns
Port register skew, func, all    0.078, 0.078   0.094, 0.098   0.111, 0.111   0.090, 0.105
Power, workload                  33.62 mW       34.12 mW       34.65 mW       36.64 mW
Static IR drop, VDD and VSS      0.23%, 0.22%   0.23%, 0.22%   0.20%, 0.19%   0.21%, 0.22%
Sustained hits, merge rate       109.78, 117.51 109.78, 117.51 109.78, 117.51 116.78, 125.00
Utilization, hold cells          56.91%, 0.77%  57.13%, 0.76%  76.83%, 1.95%  76.67%, 1.46%
Register clock skew, slow        0.218 ns       0.213 ns       0.215 ns       0.230 ns
Mutants caught                   28 of 30, 18   28 of 30, 18   28 of 30, 18   27 of 30, 18
                                 of 20          of 20          of 20          of 20
DRC markers                      0              0              0              0
================================ ============== ============== ============== ==============

Every figure equals the README's at commit 1b20e59. At a release of over 10,000 cells the sign-off
leaves the kit's extra DRC rules out; the recorded runs signoff-2, signoff-eco-1, signoff-compact-1
and signoff-fast-1 ran them and found no marker. Density rules were not run.
