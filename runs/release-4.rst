Release run of 1.3 from a fresh clone
=====================================

Run release-4 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 28ea546 (tag
``1.3``) with an empty ``build/`` and an empty ``HOME``, on 15 cores. It rebuilt the frozen block from
the RTL to the GDS and its views, and then ran five jobs side by side: the whole sign-off of the frozen
block with ``make checks``; the ECO, its views, its whole sign-off and ``make eco-checks``; the compact
derivative, the 125 MHz grade and the low-power level, each from synthesis to the GDS with its views,
whole sign-off and own checks. Every sign-off run applied the release bars, under which nothing may be
open. The target ended with status 0 after 65 minutes (3,885 s). A CI run from another clone of the
same commit ran beside it for its first 27 minutes, and free memory fell to about 1 GB at the peak of
the five sign-offs.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS lp-bench-851: every run passes on the copy at 8.51 ns
   exit 0 after 3885 s

The layouts of release 1.2 are unchanged: the frozen block's synthesized netlist (``1395f4bc...``) and
final DEF (``d68c4116...``), the ECO's final DEF (``84bf0eb3...``), the compact derivative's
(``2ba59686...``) and the grade's netlist (``ee01b1c2...``) and final DEF (``6a7c298f...``) have the
SHA-256 of release-3. The low-power level's final DEF (``f33743c0...``) is that of the layout that
signoff-lp-2 signed off. The record check held every main figure of the five runs within 2% of
``runs/signoff.csv``, and all thirty-nine of the project's own checks passed: six on each database,
the withdrawn cells on the four later ones, the floorplan checks of the derivative, the grade and the
level, and the level's lockstep comparison and bench at 8.51 ns.

================================ ============ ============ ============ ============ ============
Figure (release-4)               Frozen       ECO          Compact      125 MHz      Low-power
                                 block        database                  grade        level
================================ ============ ============ ============ ============ ============
Core clock                       8.51 ns      8.51 ns      8.51 ns      8.0 ns       8.0 ns
Setup, func, slow                +1.122 ns    +0.697 ns    +0.842 ns    +1.053 ns    +0.908 ns
Setup, shift, slow               +5.508 ns    +5.403 ns    +5.217 ns    +4.420 ns    +4.152 ns
Hold, fast                       +0.121 ns    +0.110 ns    +0.107 ns    +0.124 ns    +0.119 ns
Port register skew, func, shift  0.078,       0.094,       0.111,       0.090,       0.103,
                                 0.078 ns     0.098 ns     0.111 ns     0.105 ns     0.120 ns
Power, workload                  33.62 mW     34.12 mW     34.65 mW     36.64 mW     19.02 mW
Static IR drop, VDD and VSS      0.23%,       0.23%,       0.20%,       0.21%,       0.13%,
                                 0.22%        0.22%        0.19%        0.22%        0.13%
Sustained hits, merge rate       109.78,      109.78,      109.78,      116.78,      116.78,
                                 117.51       117.51       117.51       125.00       125.00
Utilization, hold cells          56.91%,      57.13%,      76.83%,      76.67%,      76.26%,
                                 0.77%        0.76%        1.95%        1.46%        1.61%
Register clock skew, slow        0.218 ns     0.213 ns     0.215 ns     0.230 ns     0.275 ns
Mutants caught                   28 of 30,    28 of 30,    28 of 30,    27 of 30,    27 of 30,
                                 18 of 20     18 of 20     18 of 20     18 of 20     18 of 20
DRC markers                      0            0            0            0            0
================================ ============ ============ ============ ============ ============

Every figure equals the README's at commit 28ea546. At a release of over 10,000 cells the sign-off
leaves the kit's extra DRC rules out; the recorded runs signoff-2, signoff-eco-1, signoff-compact-1,
signoff-fast-1 and signoff-lp-2 ran them and found no marker. Density rules were not run.
