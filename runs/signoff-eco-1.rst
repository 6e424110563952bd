Whole sign-off of the ECO database
==================================

Run signoff-eco-1 was the whole sign-off of the eco-2 database (``signoff/schist_ttm_eco.toml``) with
``--record``, from commit 9502efe, with ``-j 7``, under the same locked limits as the frozen block. It took
72 minutes, most of them in DRC with the extra rules, and ended in SIGNOFF PASS: 30 checks passed, and
rebuilt, levels, faults and record had nothing to judge. Unlike the frozen block's run, this one has a
``[frozen]`` table, which it judged against the route-3 layout.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      15 of 15 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS schist_ttm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   frozen: cells_added=3384 cells_removed=0 cells_resized=3332 cells_moved=0 nets_rerouted=13783
   outline | 0 changes    pins | 0 changes    pin_order | 0 changes    placement | 0 changes

Every corner was extracted with the update's rules of its RC corner, 1.2544, 1.12 and 0.9856 times the
kit's nominal capacitance on Metal1 to Metal5. ``make eco-checks`` passed on the same database (runs/eco-2.rst).

================================= ================== =====================
Figure                            signoff-2 (frozen) signoff-eco-1 (ECO)
================================= ================== =====================
Setup, func, slow corner          +1.122 ns          +0.697 ns
Setup, shift, slow corner         +5.508 ns          +5.403 ns
Hold, worst (fast corner)         +0.121 ns          +0.110 ns
Port register skew, func, slow    0.078 ns           0.094 ns
Port register skew, shift, slow   0.078 ns           0.098 ns
Clock-pin slew, typical corner    59.7 ps            62.0 ps
Static IR drop, worst rail        0.23%              0.23%
Power, workload                   33.62 mW           34.12 mW
Cell area                         1,137,084 um2      1,143,513 um2
Wire length                       3,525,750 um       3,574,930 um
Withdrawn cells                   3,332              0
DRC markers, LVS                  0, clean           0, clean
================================= ================== =====================

Sign-off's figure ``port_skew_ns`` is the largest skew at port registers over both modes. On the ECO
database it comes from the shift mode, in which all 2,490 registers that touch a port count and the
limit is 1.2 ns (0.098 ns at ``g_tagger[7].u_tagger.dropped``). The functional mode's item, whose limit
is 0.5 ns, reads 0.094 ns over its 170 port registers. The recorded report holds both (0.093716 ns
and 0.098058 ns). An earlier version of this table gave only the functional item, so a fresh-clone
release run that reported the overall figure, 0.098 ns, seemed to differ by 4 ps on the same layout.
A run reproduces 0.098 ns as ``port_skew_ns`` and 0.094 ns as the functional item. On the frozen
block the two modes read 0.078 ns (0.077803 ns) and 0.078 ns (0.078488 ns).

The flow's estimate of +0.70 ns for the frozen layout at the raised capacitance (specification, section
Budgets) lies within 3 ps of sign-off's +0.697 ns on the ECO database. Density rules were not run, and the block has no metal fill.
