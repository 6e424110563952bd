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
capacitance, removal of the fill, the replacements, design repair, setup and hold repair with the
frozen flow's margins in both modes at both corners, legalization, incremental global routing, and a
detailed route of every net whose pins changed. Before legalization every placed cell is locked
except the new and resized ones, so no other cell moves. The fill is then placed again.

``build/eco/reports/eco_changed_cells.txt`` lists every replaced, resized and moved instance, and
``build/eco/reports/eco.rpt`` gives the timing before and after.

Sign-off
--------

``signoff/schist_ttm_eco.toml`` signs off the ECO database with the frozen block's locked limits, modes,
crossings and allowances. Its ``[frozen]`` table keeps the outline, the pins, their order and the
placement of every macro and cell of the frozen layout. The three cells that repair resized and
legalization moved are listed under ``except``, and their names must be updated there whenever the
ECO's repair changes. The replaced gates keep their places and names, so they need no entry.

``make eco-signoff`` runs the whole sign-off of the ECO database and ``make check-withdrawn-cells``, which
fails when a withdrawn cell is instantiated in the ECO netlist or called in its GDS. Given the frozen
netlist and GDS (``WITHDRAWN_NETLIST`` and ``WITHDRAWN_GDS``), the check fails on the 3,332 gates listed
above.
