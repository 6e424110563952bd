Whole sign-off of the frozen design under the corrected limits
==============================================================

The locked limits changed after signoff-1. ``cells`` is now the planned size of 48,000 (it was 64,000),
so the size bar is 72,000 cells, and a goal holds the outline set at RTL freeze, ``die_area_um2`` at most
3,187,914 um2. Run signoff-2 was the whole sign-off of the unchanged route-3 layout with ``--record``,
from commit b226386 in a clean checkout, with ``-j 7``. It took 72 minutes and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  size         2 of 2 items passed, 17 s
   PASS  slack        42 of 42 items passed, 365 s
   PASS  ir           2 of 2 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 4330 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS schist_ttm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   size cells | 45357 cells (at most 72000), buffers and ties aside; 48000 planned
   goals die_area_um2 | 3.1879e+06 (at most 3.1879e+06)

``make checks`` on the same layout passed all six of the project's checks (scan shift through the eight
chains, reset in four-state simulation, utilization 56.91%, clock trees, hold cells 0.77%, TopMetal2).

=============================================== ================ ================
Figure                                          signoff-1        signoff-2
=============================================== ================ ================
Cells, planned and bar                          64,000, 96,000   48,000, 72,000
Cells without buffers and ties                  45,357           45,357
Die area (goal at most 3,187,914 um2)           not a goal       3,187,914 um2
Setup, func, slow corner                        +1.122 ns        +1.122 ns
Setup, shift, slow corner                       +5.508 ns        +5.508 ns
Hold, worst (fast corner)                       +0.121 ns        +0.121 ns
Port register skew, slow corner                 0.078 ns         0.078 ns
Static IR drop, worst rail                      0.23%            0.23%
Power, workload                                 33.74 mW         33.62 mW
Sustained hits, merge rate                      109.77, 117.51   109.78, 117.51
DRC markers, router violations                  0, 0             0, 0
Coverage, lines and branches                    100%, 99.3%      100%, 99.3%
Mutants caught, all and control                 27 of 30, 18/20  27 of 30, 18/20
=============================================== ================ ================

The layout and the timing are those of signoff-1. The bench of this run measured 26,354 cycles for the
workload against 26,349, and the power moved with that activity by 0.4%. Density rules were not run,
and the block has no metal fill.
