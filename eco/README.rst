Kit update ECO
==============

The foundry's late release of the SG13G2 kit withdraws four cells and raises the unit capacitance of
Metal1 to Metal5 by 12%. The signed-off layout (route-3) is brought under the new rules by an ECO on its
final database, so the frozen RTL, constraints and layout scripts stay unchanged and ``make`` still
rebuilds the frozen database from them.

Technology update
-----------------

========================== ============================================ =============
Withdrawn cell             Replacement                                  Frozen layout
========================== ============================================ =============
``sg13g2_xor2_1``          ``sg13g2_nor2_1`` into ``sg13g2_a21oi_1``    1,418
``sg13g2_xnor2_1``         ``sg13g2_nand2_1`` into ``sg13g2_o21ai_1``   1,914
``sg13g2_mux4_1``          none needed                                  0
``sg13g2_dlygate4sd3_1``   none needed                                  0
========================== ============================================ =============

``sg13g2_dlygate4sd3_1`` is the longest delay cell of the kit (0.54 ns from a sharp input into a light
load at the slow corner, against 0.26 ns for ``sg13g2_dlygate4sd2_1``). The frozen flow never used delay
cells or the four-input mux, and the ECO adds the withdrawn cells to the cells that repair may not use.

An XOR is ``!(A & B | !(A | B))``, so the NOR2 of both inputs drives ``B1`` of an A21OI whose ``A1`` and
``A2`` take the inputs. An XNOR is ``!((A | B) & !(A & B))``, built the same way from a NAND2 and an O21AI.
The complex gate keeps the withdrawn instance's name, orientation and origin, which it fits in because
it is narrower (2.40 um against 3.84 um). The two-input gate is new and is named ``eco_N_gate`` after
instance ``_N_``, with its output on net ``eco_N_middle``.

The update's extraction rules are generated at build time by ``eco/scale_rules.tcl`` from the kit's
nominal rules, one file for each RC corner. Sign-off takes a corner's own rules without the spread that
it puts on the kit's rules, so each file carries that spread and the update:

========== ================= ====== ====================== ===========================
RC corner  Timing corner     Spread Metal1 to Metal5       Other layers
========== ================= ====== ====================== ===========================
max        slow_1p08V_125C   1.12   1.2544                 1.12
nom        typ_1p20V_25C     1.00   1.12                   1.00
min        fast_1p32V_m40C   0.88   0.9856                 0.88
========== ================= ====== ====================== ===========================

The ECO flow extracts with the nominal file and spreads it by corner itself, and its wire estimates
take the same factors.

Flow
----

``make eco`` runs ``flow/schist_ttm/eco.tcl`` on a copy of ``build/schist_ttm/6_final.odb`` in memory and
writes ``build/eco/final.{odb,def,v,gds}``. The steps are: timing of the frozen layout at the raised
capacitance, removal of the fill, the replacements, design repair, setup and hold repair in both modes
at both corners, legalization, incremental global routing, and a detailed route of every net whose pins
changed. The fill is then placed again.

Repair may add buffers but may not resize or move any cell of the frozen layout or any replacing gate,
because these are marked dont_touch before it starts. A cell that grows no longer fits its place, and
legalization would then move it or its neighbours. Before legalization every placed cell is locked
except the new ones, so only new cells move.

Design and setup repair keep the frozen flow's margins. Hold is repaired only where sign-off would read a
miss. On the frozen layout at the raised capacitance the flow's worst hold was +0.120 ns and sign-off's
+0.114 ns, and at the scan inputs, where sign-off's worst endpoints lie, the flow read up to 45 ps more
optimistically than sign-off (run eco-1). The ECO therefore repairs hold below 50 ps in the flow's
figures, not below the frozen flow's 150 ps.

Changed instances
-----------------

``make eco`` writes every changed instance with its kind of change to
``build/eco/reports/eco_changed_cells.txt``, one line each (``replaced _038030_``). Run eco-2 gave:

=========== ====== ============================================================
Change      Cells  Content
=========== ====== ============================================================
replaced    3,332  ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1`` on the withdrawn gates' names and places
added       3,384  1,418 ``sg13g2_nor2_1`` and 1,914 ``sg13g2_nand2_1`` beside them, 52 buffers
resized     0
moved       0
removed     0
=========== ====== ============================================================

The 52 buffers split the loads of nets whose fanout the replacements raised over the kit's limit of 8
(46) or whose slew or load rose (6). Hold repair found no endpoint below its margin. 12,394 nets were
routed again.

Sign-off
--------

``signoff/schist_ttm_eco.toml`` signs off the ECO database with the frozen block's locked limits, modes,
crossings and allowances. Its ``[frozen]`` table keeps the outline, the pins, their order and the
placement of every macro and cell of the frozen layout. The ECO writes the frozen cells that it moved or
removed into ``build/eco/frozen.toml``, which the configuration includes as the table's ``except`` list,
so the list follows every rebuild. In eco-2 the list is empty.

``make eco-signoff`` runs the whole sign-off of the ECO database and ``make check-withdrawn-cells``, which
fails when a withdrawn cell is instantiated in the ECO netlist or called in its GDS. Given the frozen
netlist and GDS (``WITHDRAWN_NETLIST`` and ``WITHDRAWN_GDS``), the check fails on the 3,332 gates listed
above.
