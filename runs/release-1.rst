Release run from a fresh clone
==============================

Run release-1 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ce7c615 with an
empty ``build/``, on 15 cores. It rebuilt the frozen block from the RTL to the GDS and its views, and
then ran two jobs side by side: the whole sign-off of the frozen block with ``make checks``, and the ECO,
its views, its whole sign-off and ``make eco-checks``. Both sign-off runs applied the release bars, under
which nothing may be open. The target ended with status 0 after 39 minutes, and the commit is tagged
``1.0``.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 656 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS check-withdrawn-cells: none of 4 withdrawn cells among 170888 instances and 423 called layouts
   make status 0

The rebuilt layouts are the signed-off ones bit for bit: the synthesized netlist, the final DEF of the
frozen block and the final DEF of the ECO have the same SHA-256 as those of route-3 and eco-2. The record
check held every main figure of both runs within 2% of ``runs/signoff.csv``, and all thirteen of the
project's own checks passed.

=========================== ============== ============== ============== ==============
Figure                      signoff-2      release-1      signoff-eco-1  release-1
                            (frozen)       (frozen)       (ECO)          (ECO)
=========================== ============== ============== ============== ==============
Setup, func, slow           +1.122 ns      +1.122 ns      +0.697 ns      +0.697 ns
Hold, fast                  +0.121 ns      +0.121 ns      +0.110 ns      +0.110 ns
Power, workload             33.62 mW       33.62 mW       34.12 mW       34.12 mW
Sustained hits, merge rate  109.78, 117.51 109.78, 117.51 109.78, 117.51 109.78, 117.51
Utilization, hold cells     56.91%, 0.77%  56.91%, 0.77%  57.13%, 0.76%  57.13%, 0.76%
DRC markers                 0              0              0              0
=========================== ============== ============== ============== ==============

At a release of over 10,000 cells the sign-off leaves the kit's extra DRC rules out, so the two sign-off
runs ended after 26 and 29 minutes, against 72 for each recorded run, which ran those rules and found no
marker. Density rules were
not run in either.
