Kit update by ECO
=================

Run eco-1 took the late kit update on the signed-off layout of route-3. The update withdraws
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux4_1`` and ``sg13g2_dlygate4sd3_1`` and raises the unit
capacitance of Metal1 to Metal5 by 12%. The frozen netlist held 1,418 XOR2 and 1,914 XNOR2 gates and none
of the other two cells. ``make check-withdrawn-cells`` failed on the frozen netlist and GDS as expected:

.. code-block:: text

   FAIL check-withdrawn-cells: 3332 withdrawn cells in build/schist_ttm/6_final.v, 2 withdrawn cells called in build/schist_ttm/6_final.gds

Extraction rules
----------------

The first attempt gave every corner one rules file, the kit's nominal rules with Metal1 to Metal5 scaled
by 1.12. Sign-off then read the frozen layout's setup at exactly its old +1.1224 ns. Its SPEF files had
``*C_UNIT 1 PF`` at every corner, where the kit's own rules get 1.12 at the slow corner and 0.88 at the
fast one, so own rules replace that spread and the slow corner had seen no change at all. The generator
now writes one file for each RC corner with the spread and the update multiplied (1.2544, 1.12 and 0.9856
on Metal1 to Metal5). With these, sign-off read the frozen layout at +0.690 ns, which agrees with the
flow's own estimate of +0.701 ns and with the +0.70 ns that route-3 predicted.

ECO
---

Each XOR2 became a NOR2 into an A21OI and each XNOR2 a NAND2 into an O21AI, with the complex gate on the
withdrawn gate's name and origin. The ECO took under a minute in the layout tool on four threads:

.. code-block:: text

   3332 withdrawn gates replaced
   [INFO RSZ-0039] Resized 12 instances.
   [INFO RSZ-0038] Inserted 47 buffers in 47 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 120 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1547 hold buffers.
   [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, eco_038027_gate by 56.5 um, since no place was free nearer.
   cells added 4926, resized 16, moved 3
   router violations: 0
   antenna violations: 0

Design repair answered 46 fanout violations, since each input of a replaced gate now drives two gates,
and 4 slew violations. The hold repair worked against the flow's 0.15 ns margin, and the
120 endpoints were all above zero at the flow's fast corner (worst +0.120 ns). Its 1,547 buffers raised
the flow's figure to +0.162 ns but sign-off's only from +0.114 to +0.117 ns, because the worst sign-off
endpoints are scan inputs that the flow reads about 45 ps more optimistically. A smaller margin would
have spared most of those cells and 1,500 rerouted nets. The three moved cells were resized by repair
and moved 0.5 to 16 um by legalization, and they are listed under ``except`` in the ``[frozen]`` table.

Sign-off figures
----------------

The frozen column is route-3's sign-off on the kit's rules, the others are at the update's capacitance.

=================================== ============= ============= =============
Figure                              route-3       frozen,       eco-1
                                                  updated rules
=================================== ============= ============= =============
Setup, func, slow                   +1.122 ns     +0.690 ns     +0.680 ns
Setup, func, typical                +2.547 ns     +2.501 ns     +2.502 ns
Hold, func, fast                    +0.121 ns     +0.114 ns     +0.117 ns
Hold, func, slow                    +0.361 ns     +0.354 ns     +0.417 ns
Worst slew, slow (limit 0.595 ns)   0.360 ns      0.372 ns      0.373 ns
Worst load, slow (limit 64 fF)      35.9 fF       40.0 fF       40.1 fF
Withdrawn cells                     3,332         3,332         0
Cell area                           1,137,084 um2 1,137,084 um2 1,154,702 um2
=================================== ============= ============= =============

The worst setup path of eco-1 runs from ``g_pair[3].u_pair.look_use_table`` to
``g_tagger[6].u_tagger.tagged_time[15]``. Every slew, capacitance and fanout item passed in both modes
at all three corners, and so did clock pin slew (62.6 ps at the typical corner) and port register skew.
Sign-off's frozen check gave 4,926 cells added, 3,348 resized (the 3,332 replaced gates and 16 others),
3 moved, none removed and 17,035 nets rerouted, with outline, pins and pin order unchanged.

Checks
------

``signoff run signoff/schist_ttm_eco.toml --only slack,electrical,clocks,frozen,placement,routing`` passed
all six checks (0 router violations), and ``make check-withdrawn-cells`` passed on the ECO netlist and
GDS. The six checks of ``make checks`` passed on the ECO netlist, database and GDS. Hold cells take
1.73% of the cell area (19,967 um2 in 2,723 cells, against 7,691 um2 in route-3), and utilization is
57.50%. The clock tree check extracts with the kit's nominal rules, so its latencies are not at the
update's capacitance.

The whole sign-off of the ECO database (``signoff run signoff/schist_ttm_eco.toml -j 6``) was stopped after
44 minutes, before DRC had finished, so the ECO is not signed off yet. By then 29 checks had passed, among
them equivalence with the frozen synthesis netlist, gate-level simulation, frozen, LVS, power, IR drop,
antenna, grid, slack and mutants. Of DRC, the front-end, back-end and well rules had finished with no
marker, and four of the six parts of the extra rules were still running. Goals and record were not
reached, and record needs a whole run with ``--record``, as the frozen block's had.
