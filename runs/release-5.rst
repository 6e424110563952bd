Release run of 1.4 from a fresh clone
=====================================

Run release-5 rebuilt and signed off the seven configurations from a fresh clone with an empty
``build/`` and ``HOME``, on 15 cores, in two make calls. The first, in a clone of commit a0f35e2, built
every layout: the frozen block from the RTL to its GDS and views, the kit-update ECO, the compact
derivative, the 125 MHz grade and the low-power level (810 s at ``-j 3``), then the two changed
databases (301 s). The clone was then moved to commit 62422a0, which changed documents and
``runs/signoff.csv`` alone, and ``make signoff SIGNOFF_FLAGS=--release`` found every layout up to date
by content and ran the seven sign-offs, four at a time, each followed by the project's own checks.
Commits 8d85ed1 and d3976af, which added the recorded figures of the two changed databases to
``runs/signoff.csv`` and nothing else, were pulled into the clone in its first 12 minutes, before the
changed databases' sign-offs started, so the run ended on d3976af, which is tagged ``1.4``. Every sign-off run applied the release bars, under which nothing
may be open.

The sign-off phase ended with status 0 after 104 minutes (6,242 s), after 18.5 minutes of layouts:

.. code-block:: text

   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS lp-eco-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 16644845 comparisons
   PASS lp-eco-bench-851: every run passes on the change's copy at 8.51 ns
   exit 0 seconds 6242

The 52 own checks of the seven configurations passed, and the floorplan checks of the changed databases
on their levels' placed DEFs.

The three layouts that this release does not change are those of 1.3: the frozen block's final DEF
(``d68c4116...``), the kit-update ECO's (``84bf0eb3...``) and the 125 MHz grade's (``6a7c298f...``)
have the SHA-256 of release-4. The compact derivative (``dd448267...``) and the low-power level
(``cbae1a5d...``) with their spares, and their changed databases (``b1b27d39...`` and
``0d75085a...``), have the SHA-256 of the databases that signoff-compact-2, signoff-lp-3,
signoff-compact-eco-2 and signoff-lp-eco-2 signed off, so those runs' figures in the README stand
for this release. The record check held the main figures of all seven within 2% of ``runs/signoff.csv``.

Memory, sampled every 30 s, peaked at 42.6 GB used and 5.7 GB available, with four sign-offs side by
side in their extraction and DRC steps.

Levels
------

The figures of the levels themselves, which no chip part takes without the change:

=============================== ==================== ==================== ====================
Sign-off                        compact derivative   125 MHz grade        low-power level
                                (signoff-compact-2)  (signoff-fast-1)     (signoff-lp-3)
=============================== ==================== ==================== ====================
setup, func, slow corner        +1.091 ns            +1.053 ns at 8.0 ns  +0.948 ns at 8.0 ns
setup, shift, slow corner       +4.116 ns            +4.420 ns            +3.762 ns
hold, fast corner               +0.115 ns            +0.124 ns            +0.108 ns
power at the workload           35.10 mW             36.64 mW             19.50 mW
static IR drop, VDD and VSS     0.20%, 0.19%         0.21%, 0.22%         0.14%, 0.12%
utilization, routed             78.16% (76.77%)      76.67%               77.88% (76.49%)
register skew (own check)       0.216 ns             0.230 ns             0.299 ns
hold cells (own check)          2.01%                1.46%                1.95%
mutants caught                  28 of 30, 18 of 20   27 of 30, 18 of 20   27 of 30, 18 of 20
cells, synthesized              50,475               50,580               48,396
spare cells                     2,070                none                 2,070
=============================== ==================== ==================== ====================

Utilizations in parentheses leave the spares out. The grade's figures are those of commit 1e9eca1,
whose layout this release rebuilds unchanged.

Not run
-------

CI was not run at the release commit itself; run ci-eco-1 passed at commit 7dae54c, and the commits up to
the release changed the Makefile's sign-off target, ``runs/signoff.csv`` and documents. Run ci-rel-1
then ran ``.ci/run`` from a fresh clone of commit b4efcea, which adds this record to the release, with
an empty ``HOME``: 22 passed, 0 failed in 900 s, alone on the machine. The spare
check's bad-input target came after the release. The kit's density rules and metal fill stay outside this release, as before.
