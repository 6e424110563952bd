Whole sign-off of the frozen design
===================================

Run signoff-1 was the whole sign-off of route-3 with ``--record``, from commit 77994f9 (RTL frozen at c430d84). It took 76 minutes, most of them in the extra DRC rules, and ended in SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge. The figures went to ``runs/signoff.csv``, which later runs are held to.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 439 s
   PASS  electrical   19 of 19 items passed, 432 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  lvs          11 of 11 items passed, 1639 s
   PASS  mutants      2 of 2 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 4529 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS schist_ttm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================================ ================
Figure                                       signoff-1
============================================ ================
Setup, func, slow corner                     +1.122 ns
Setup, shift, slow corner                    +5.508 ns
Hold, worst (fast corner)                    +0.121 ns
Register clock skew                          0.197 ns
Port register skew                           0.078 ns
Clock-pin slew, typical corner               60 ps
Static IR drop, worst rail                   0.23 % (2.7 mV)
Power, workload                              33.7 mW
Cell area, utilization                       1,137,084 um2, 56.9 %
Synthesized cells (without buffers and ties) 47,988 (45,357)
DRC markers, router violations               0, 0
Line and branch coverage                     100 %, 99.3 %
Mutants caught, all and control              27 of 30, 18 of 20
Sustained hits, merge rate                   109.77 M/s, 117.51 M tags/s
============================================ ================

The bench of this run is the one of commit 372fda2; the workload at the top of the operating range (commit 87f1102) gave 109.78 and 117.51 in the same units, within the 2% that the record check allows. Density rules were not run, and the block has no metal fill.
