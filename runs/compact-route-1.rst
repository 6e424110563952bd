Compact derivative: routed layout and sign-off
==============================================

The floorplan of run compact-5 (commit 17c0043, runs/compact-1.rst) was taken from its global route
through detailed routing, fill and the final database. Global routing had left 2 cells over capacity
on Metal3, one track each, inside the south region. The detailed router cleared them and ended with
no violation, and the antenna repair left none. On the flow's own extraction at the update's
capacitance the layout met setup by 0.769 ns and hold by 0.121 ns, so no closing ECO stage was
needed, and none was run.

.. code-block:: text

   router violations: 0
   antenna violations: 0
   timing on extracted parasitics:
     slow       setup worst slack 0.769 ns
     fast       hold  worst slack 0.121 ns
     shift_slow setup worst slack 5.2 ns
   core_clk register clock pins: 10401, latency 1.778 to 2.009 ns, spread 0.231 ns, mean 1.917 ns
   core_clk macro clock pins: 16, latency 0.476 to 0.488 ns, spread 0.013 ns, mean 0.482 ns

Sign-off
--------

Run signoff-compact-1 was the whole sign-off of ``signoff/schist_ttm_compact.toml`` with
``--record``, on that layout, with ``-j 10``. It took 58 minutes, most of them in DRC with the extra
rules, and ended in SIGNOFF PASS with 29 checks passed. Every corner was extracted with the update's
rules of its RC corner, and IR drop was read with the supply sources that ``flow/lib/power_sources.py``
wrote from the grid (56 points on ``VDD``, 58 on ``VSS``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3442 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=50475 die_area_um2=2.42e+06 core_area_um2=2.2775e+06 cell_area_um2=1.1657e+06
            wire_length_um=3.6605e+06 power_mw=34.654 period_ns=8.51 setup_slack_ns=0.84239 hold_slack_ns=0.10744
   SIGNOFF PASS schist_ttm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make compact-checks`` passed on the same layout: the floorplan check at placement (70.80%), the scan
shift through all eight chains (10,471 flops, one lockup latch), reset in four-state simulation on the
RTL and the netlist, utilization, the clock trees at both corners, hold cells, TopMetal2 and the
withdrawn cells in the netlist and GDS (none among 110,584 instances and 423 called layouts).
``make compact-views`` wrote the views and their read-back passed (doc/integration.rst).

Against release 1.0
-------------------

================================= =================== =================== ======================
Figure                            1.0 frozen          1.0 ECO             Compact derivative
                                  (signoff-2)         (signoff-eco-1)     (signoff-compact-1)
================================= =================== =================== ======================
Outline                           2525.04 x 1262.52   same                2200.00 x 1100.00
Die area                          3,187,914 um2       same                2,420,000 um2
Utilization at the floorplan      52.80%              same                70.19%
Utilization routed                56.91%              57.13%              76.83%
Cells synthesized                 47,988              same netlist        50,475
Cell area routed                  1,137,084 um2       1,143,513 um2       1,165,712 um2
Wire length                       3,525,750 um        3,574,930 um        3,660,470 um
Setup, func, slow corner          +1.122 ns           +0.697 ns           +0.842 ns
Setup, shift, slow corner         +5.508 ns           +5.403 ns           +5.217 ns
Hold, worst (fast corner)         +0.121 ns           +0.110 ns           +0.107 ns
Port register skew, func, shift   0.078, 0.078 ns     0.094, 0.098 ns     0.111, 0.111 ns
Register clock skew, slow         0.218 ns            0.213 ns            0.215 ns
Clock-pin slew, typical corner    59.7 ps             62.0 ps             65.9 ps
Hold cells, share of cell area    0.77%               0.76%               1.95%
Power, workload, typical corner   33.62 mW            34.12 mW            34.65 mW
Static IR drop, VDD and VSS       0.23%, 0.22%        0.23%, 0.22%        0.20%, 0.19%
DRC markers, LVS                  0, clean            0, clean            0, clean
Withdrawn cells                   3,332               0                   0
================================= =================== =================== ======================

The derivative meets setup by 0.15 ns more than the ECO database, which carries the same capacitance.
Its repair worked on a netlist synthesized without the withdrawn cells, where the ECO could only add
buffers around gates that it replaced one for two. The worst setup path is now inside the merge tree (``u_merge.watermark_count[1]`` to ``u_merge.watermark_count[11]``),
not a tagger's clock gate. Hold took 2.5 times the hold cells of 1.0, which are 1.95% of the cell
area against the 8% limit, since the denser layout has shorter data paths between registers whose
clocks arrive up to 0.23 ns apart. The IR drop, 0.20%, lies at the low end of the plan's
estimate of 0.2 to 0.3%. Density rules and metal fill were not run, as for
the other two databases.
