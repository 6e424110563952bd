Kit update by ECO, second build
===============================

Run eco-1 took the kit update on the signed-off layout but changed more than the update forced. Its
hold repair worked against the frozen flow's 0.15 ns margin and added 1,547 buffers, although sign-off
read hold at +0.114 ns on the frozen layout at the raised capacitance before any repair. Repair also
resized three frozen cells, which then no longer fitted their places and were moved by legalization,
so their run-generated names had to be listed by hand in the sign-off's ``[frozen]`` table.

Changes
-------

* Hold is repaired only below 50 ps in the flow's figures, the 45 ps by which the flow read the worst
  scan inputs more optimistically than sign-off in eco-1, rounded up (``eco_hold_margin`` in
  ``eco/setup.tcl``).
* Every cell of the frozen layout and every replacing gate is marked dont_touch before repair, so repair
  adds buffers and resizes nothing. Legalization still moves new cells alone.
* The ECO writes the frozen cells that it moved or removed to ``build/eco/frozen.toml``, which
  ``signoff/schist_ttm_eco.toml`` includes as its ``except`` list. For eco-2 the list is empty.
* ``build/eco/reports/eco_changed_cells.txt`` now lists added cells too.

.. code-block:: text

   3332 withdrawn gates replaced
   [INFO RSZ-0038] Inserted 52 buffers in 52 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   cells added 3384, resized 0, moved 0, removed 0
   12394 nets routed again
   router violations: 0
   antenna violations: 0

The 52 buffers answer 46 fanout violations, where an input of a replaced gate now drives both of its
gates, and 6 slew or load violations. The ECO took 90 s with four threads.

Figures
-------

Sign-off figures are from ``signoff run signoff/schist_ttm_eco.toml --only
slack,electrical,clocks,frozen,placement,routing`` on each database, and the hold-cell area from
``make checks`` on the ECO's database (``check-hold-buffers``).

=================================== ============= =============
Figure                              eco-1         eco-2
=================================== ============= =============
Cells added                         4,926         3,384
Cells resized (replaced gates)      16 (3,332)    0 (3,332)
Cells moved                         3             0
Nets rerouted (sign-off)            17,035        13,783
Setup, func, slow                   +0.680 ns     +0.697 ns
Hold, func, fast                    +0.117 ns     +0.110 ns
Worst slew, slow (limit 0.595 ns)   0.373 ns      0.374 ns
Worst load, slow (limit 64 fF)      40.1 fF       40.0 fF
Hold cells                          19,967 um2,   8,709 um2,
                                    1.73%         0.76%
Utilization                         57.50%        57.13%
=================================== ============= =============

The worst hold endpoint of eco-2 is the scan input of ``g_tagger[2].u_tagger.tag_time[24]`` at the fast
corner. The worst setup path runs from ``g_tagger[3].u_tagger.last_seq[1]`` to that tagger's clock gate.
All six checks of the work run passed, and the frozen check gave 0 changes to the outline, the pins,
their order and the placement.

Checks on the ECO database
--------------------------

``make eco-checks`` ran every check of ``make checks`` on the ECO's netlist, database and GDS, with the
clock tree extracted by the update's nominal rules, and the withdrawn-cell check:

.. code-block:: text

   PASS check-scan-shift: 10471 flops in 8 chains of 1308 to 1309, 1 lockup latch, every scan_out shows its pattern after exactly the traced length, 1326 bits or more
   PASS check-reset-x: RTL and build/eco/final.v, tag_valid, reg_ack and scan_out known in 128 samples after reset
   PASS check-utilization: 57.13 % = (1143513 cells + 584009 macros) / 3024010 um2 core
   PASS check-clock-tree: slow corner, wires extracted, largest register skew 0.213 ns on core_clk; fast corner, wires extracted, largest register skew 0.087 ns on core_clk
   PASS check-hold-buffers: 0.76 % of standard-cell area (8709 of 1143513 um2 in 1176 inserted cells and 0 delay cells), limit 8 %
   PASS check-topmetal2: 0 TopMetal2 shapes outside the kit's cells, 0 inside them, 0 pairs closer than TM2.bR allows
   PASS check-withdrawn-cells: none of 4 withdrawn cells among 170888 instances and 423 called layouts

The 1,176 hold cells are the frozen layout's own. The whole sign-off of eco-2 is recorded in
runs/signoff-eco-1.rst.
