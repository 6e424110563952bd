Schist-TTM integration
======================

Schist-TTM is delivered to the chip as a flat hard block with eight two-port SRAMs inside. The TDC front end abuts its north edge and the sifting block takes the tag stream from the same edge, further east. The register port, the resets and the test pins enter from the west. The chip connects the block's supplies on TopMetal1 and keeps TopMetal2 over the block for its own routing.

Eight databases are built, every one of them from the frozen RTL of commit 9af360c, which carries the merge tree's drain release and the lookup macros' registers without an asynchronous reset (design review, DR-14 and DR-15). The frozen block is the layout of run repair-2 (``build/schist_ttm/6_final.odb``). The ECO database (``build/eco/final.odb``) is that layout brought under the kit update, as Kit update ECO (``eco/README.rst``) describes, and it is the one that the chip takes once it is signed off. Both have the same outline, pins and supplies. The figures of both below come from repair-2, and the frozen block's sign-off figures from signoff-3. The compact derivative, the same design laid out in the smaller slot of the chip's next revision on the kit's late release, is the third (section Compact derivative below), the 125 MHz grade, the same design in the same slot closed at 8.0 ns for the chip's faster grade, the fourth (section 125 MHz grade below), and the grade's low-power level, with clock gates on the banks that the grade loads in every cycle, the fifth (section Low-power level below). From release 1.4 the compact derivative and the low-power level carry spare cells, and each of them takes the ``STATUS.TAGS_LOST`` change as a metal-only ECO, the sixth and seventh databases (section Spare cells and metal-only changes below). The README gives the frozen block's and the ECO database's figures against the specification's targets, and section Sign-off figures below those of the databases that the next revision's parts take.

======================== ==================== =============================== ===========================
Chip revision and grade  Slot                 Database                        Views
======================== ==================== =============================== ===========================
current, 117.5 MHz       2525.04 x 1262.52 um ECO database (repair-2)         ``make eco-views``
next, 117.5 MHz          2200 x 1100 um       compact derivative with the     ``make compact-eco-views``
                                              change (repair-2)
next, 125 MHz            2200 x 1100 um       low-power level with the change ``make lp-eco-views``
                                              (repair-2)
next, 117.5 MHz,         2097.6 x 1048.8 um   single-port lookup derivative   ``make sp-views``
cost-reduced                                  (repair-2)
======================== ==================== =============================== ===========================

The next revision's 125 MHz parts take the low-power level, which is the 125 MHz grade (repair-2) with
more clock gates and the same pins, supplies and timing limits. The grade's database serves as the
level's reference. Both parts of the next revision now take their level with the metal-only change,
whose base layers are those of the level with spares (repair-2), so the base masks can be made from
either. The cost-reduced parts take the single-port lookup derivative, the eighth database, which has
its own outline and macros (section Single-port lookup derivative below).

The frozen block is kept as the reference that the ECO starts from. It uses the four cells that the kit's late release withdraws, so no chip takes it.

The routed layouts are drawn in ``runs/layout.png`` (frozen block), ``runs/layout-compact.png``,
``runs/layout-fast.png``, ``runs/layout-lp.png`` and ``runs/layout-sp.png``, which marks the single-port
derivative's spare groups. ``runs/layout-eco-lp.png`` draws the nets of the low-power level's change.

Views
-----

``make views`` writes every view of the frozen block from its final database and GDS into ``build/schist_ttm/views/``. ``make eco-views`` writes the same set from ``build/eco/final.odb`` and ``build/eco/final.gds`` into ``build/eco/views/``. It takes whatever ``build/eco`` holds and never runs the ECO again. Both targets empty their folder first, so no model of an earlier layout is left in it. With ``THREADS=4``, ``make views`` took 54 s and ``make eco-views`` 76 s.

Note that the synthesis stamp holds ``THREADS``, so ``make views`` with another value than the build's starts the flow again from synthesis. The runs above were given ``-o build/schist_ttm/6_final.odb -o build/schist_ttm/6_final.gds`` to avoid that.

================================= ==========================================================================
File                              Content
================================= ==========================================================================
``schist_ttm.gds``                layout, with the kit's cells and SRAMs merged in
``schist_ttm.lef``                abstract: outline, signal and supply pins, obstructions, antenna data
``schist_ttm.v``                  netlist of every cell, fill included, with supply connections (LVS)
``schist_ttm_logic.v``            netlist without fill cells and supply connections (simulation, timing)
``schist_ttm_slow.spef``          extracted parasitics, slow corner
``schist_ttm_typical.spef``       extracted parasitics, typical corner
``schist_ttm_fast.spef``          extracted parasitics, fast corner
``schist_ttm_func_slow.lib``      timing model, func mode, slow corner
``schist_ttm_func_typical.lib``   timing model, func mode, typical corner
``schist_ttm_func_fast.lib``      timing model, func mode, fast corner
``schist_ttm_shift_slow.lib``     timing model, shift mode, slow corner
``schist_ttm_shift_typical.lib``  timing model, shift mode, typical corner
``schist_ttm_shift_fast.lib``     timing model, shift mode, fast corner
``schist_ttm_func.sdc``           func mode as timed on the layout, with propagated clocks
``schist_ttm_shift.sdc``          shift mode as timed on the layout, with propagated clocks
``constraints/``                  both mode constraints as written, and the model constraints of each mode
``schist_ttm.pins``               pin order: each signal pin with its edge, layer and position
``views.rpt``                     outline, pins, parasitics and the port timing of both modes on the layout
``views_check.rpt``               read-back of the LEF and of the six Liberty files
================================= ==========================================================================

The folders ``check/``, ``derated/`` and ``logs/`` hold the inputs of the read-back, the derated copies of the kit's libraries and the logs. They are not handed off.

The frozen block is extracted once with the kit's nominal rules, and the slow and fast files scale that capacitance as sign-off does. The ECO's rule files already carry the spread of their RC corner and the update's 12% on Metal1 to Metal5, so each corner of the ECO database is extracted with its own file and nothing is scaled.

======== ========================================== =================================================
Corner   Frozen block                               ECO database
======== ========================================== =================================================
slow     nominal rules, capacitance times 1.12      ``build/eco/kit/rcx_patterns_update_max.rules``
typical  nominal rules                              ``build/eco/kit/rcx_patterns_update_nom.rules``
fast     nominal rules, capacitance times 0.88      ``build/eco/kit/rcx_patterns_update_min.rules``
======== ========================================== =================================================

Outline and pins
----------------

The outline is 2525.04 x 1262.52 um with its origin at the south-west corner. Signal pins are 0.2 um wide and 1 um deep, 128 on the north edge on Metal4 at a pitch of 3.84 um and 100 on the west edge on Metal3 at a pitch of 3.78 um. The north edge holds, from west to east, TDC channels 0 to 3, ``core_clk`` and ``epoch``, channels 4 to 7 and the tag bus. The west edge holds the register port, the resets and the test pins. The exact positions are in ``schist_ttm.pins``, which is written from the database, with north pins listed by x and west pins by y. The file is the same for the frozen block and the ECO database; the compact derivative's pins are given in its own section below.

================ ====== ============ ==========================================
Pin              Edge   Position um  Note
================ ====== ============ ==========================================
``tdc_valid[0]`` north  398.40       first pin from the west
``core_clk``     north  1322.40      between channels 3 and 4
``tag_valid``    north  2277.60      first pin of the tag bus
``tag_time[47]`` north  2481.12      last pin to the east
``scan_out[7]``  west   179.34       lowest pin
``core_rst_n``   west   247.38
``reg_clk``      west   553.56       highest pin
================ ====== ============ ==========================================

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip can route across the block on TopMetal2 only. Signal wires must reach the pins from outside the outline.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1. Each supply has 33 straps 2.2 um wide at a pitch of 75.6 um, running from the south to the north side of its core ring (``VSS`` from x = 33.76 um, ``VDD`` from x = 71.56 um), and the shapes of its ring. The block has no shape on TopMetal2. The chip connects the straps from its TopMetal2 grid through TopVia2.

The static IR drop of the frozen block is 0.22% on ``VDD`` and on ``VSS`` (signoff-3, 0c85628), with the block fed at both ends of each TopMetal1 strap, where the strap meets the core ring (y = 8.0 um and y = 1254.0 um). A chip grid that feeds fewer points gives a larger drop inside the block, and the chip's own drop up to the strap ends adds to these figures within the 3% limit of the specification.

Clocks and port budgets
-----------------------

``core_clk`` enters from the north beside the TDC channels, and ``reg_clk`` from the west. The two clocks are asynchronous in operation. The block builds its own trees, and the sixteen SRAM clock pins are driven on a separate branch that arrives ahead of the registers.

The port budgets of the block constraints count from the mean arrival of the clock at the block's registers, not from the clock pin. The timing models start their arcs at the clock pin and include the tree, so a chip timed with them needs no correction. A chip that balances its own clock tree against the block takes the mean arrival below as the block's insertion delay.

=============================== ======== ======== ========
Mean arrival ns                 slow     typical  fast
=============================== ======== ======== ========
``core_clk``, frozen block      1.384    0.872    0.580
``core_clk``, ECO database      1.429    0.898    0.596
``reg_clk``, frozen block       0.363    0.231    0.160
``reg_clk``, ECO database       0.368    0.235    0.162
=============================== ======== ======== ========

These are printed by the model sessions of ``make views`` and ``make eco-views`` (``logs/func_slow.log`` and so on) and repeated in ``views_check.rpt``. They are taken midway between the early and late arrivals, with the ideal input transition of the models. With the block constraints' input driver on ``core_clk`` the slow figure is 1.518 ns for the frozen block and 1.569 ns for the ECO database (``views.rpt``).

Resets and test pins
--------------------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and released through the two-flop synchronizer of its own clock, and its minimum length is given in the interface description. In operation ``test_mode`` and ``scan_en`` must be held at 0. The chip's test controller drives both to 1 for scan shift, with ``core_clk`` and ``reg_clk`` in phase at 40 ns.

A core reset keeps the SRAM contents. The lookup macros' pins are decoded only from registers without an asynchronous reset, so an asserting ``core_rst_n`` moves none of them between clock edges, and no edge after the first writes a lookup word (specification, section Resets). The histograms are cleared by the pass that follows every core reset. ``make macro-pins-check`` checks this on the synthesized and final netlists of each database, and ``make sp-macro-pins-check`` on those of the single-port lookup derivative.

Every flop is a muxed-D scan flop in one of eight chains from ``scan_in[k]`` to ``scan_out[k]``.

===== ===== ==================================================================
Chain Flops Content
===== ===== ==================================================================
0     1309  1238 ``core_clk`` flops, a lockup latch, 71 ``reg_clk`` flops
1-7   1309  ``core_clk`` flops
===== ===== ==================================================================

``scan_out[0]`` leaves from a ``reg_clk`` flop, and the other outputs from ``core_clk`` flops.

No timing model has an arc on ``scan_en`` or ``test_mode``, which the models hold by case analysis,
so the scan-enable network is given here. ``scan_en`` reaches the scan-enable pins (``SCE``) of the
10,472 flops and the 192 clock gates (281 in the low-power level) through a buffer tree that the layout builds and that the
repairs extend. ``make scan-enable-figures`` (``flow/lib/scan_enable.tcl``) times it from the port,
driven by ``sg13g2_buf_4``, on the flow's slow-corner extraction of each routed database:

======================== ====================== ================= ==================================
Database                 Latency from the port  Worst slew        at
======================== ====================== ================= ==================================
frozen block (repair-2)  0.336 to 9.153 ns      0.396 ns          ``g_pair[2].u_pair.read_hit[42]``
ECO database (repair-2)  0.355 to 9.597 ns      0.416 ns          ``g_pair[2].u_pair.waiting[38]``
125 MHz grade (fast-1)   0.513 to 9.452 ns      0.409 ns          ``g_pair[1].u_pair.look_coarse[2]``
======================== ====================== ================= ==================================

The latest arrival is near one core period or longer in every database, so ``scan_en`` may change
only with the 40 ns shift clock. The shift constraints give it 10 ns after the clock edge at the port,
and the latest arrival then leaves more than 20 ns to the next edge. From release 1.4 the network also
reaches the 90 spare clock gates (their enable and test enable) and the 180 spare flops of the two
levels with spares:

======================== ====================== ================= ==================================
Database                 Latency from the port  Worst slew        at
======================== ====================== ================= ==================================
compact derivative with  0.442 to 7.937 ns      0.458 ns          ``u_merge.watermark_count[5]``
spares (repair-2)
its change (repair-2)    0.442 to 7.937 ns      0.458 ns          the same pin
low-power level with     0.518 to 8.266 ns      0.431 ns          ``u_merge.g_middle[0].u_node.winner_time[34]``
spares (repair-2)
its change before the    0.354 to 8.619 ns      0.415 ns          ``g_queue[4].u_queue.g_entry[6].stored[22]``
rebuild (metal-eco-lp-1)
single-port lookup       0.390 to 7.465 ns      0.407 ns          ``g_queue[6].u_queue.g_entry[0].stored[39]``
derivative (repair-2)
======================== ====================== ================= ==================================

Timing views
------------

Each Liberty file is written in a session of its own with exactly one corner and one mode loaded, because a session with several corners gives the fast view the slow corner's clock-to-output and hides hold misses. A model's constraints are those of its mode (``constraints/schist_ttm_func.sdc`` or ``constraints/schist_ttm_shift.sdc``) without the ``set_driving_cell`` lines, so no input driver is counted into the arcs, and without the ``set_timing_derate`` lines, whose derate is put into the libraries instead (below). They are kept as ``constraints/schist_ttm_func_model.sdc`` and ``constraints/schist_ttm_shift_model.sdc``. Clocks are propagated, and the arcs from ``core_clk`` and ``reg_clk`` include the block's clock trees. Each library is named after its file, such as ``schist_ttm_shift_fast``, and holds the cell ``schist_ttm``.

======= ==================== ==================== ============================
View    Cells                SRAMs                Parasitics
======= ==================== ==================== ============================
slow    1.08 V, 125 C        1.08 V, 125 C        ``schist_ttm_slow.spef``
typical 1.2 V, 25 C          1.2 V, 25 C          ``schist_ttm_typical.spef``
fast    1.32 V, -40 C        1.32 V, -55 C        ``schist_ttm_fast.spef``
======= ==================== ==================== ============================

The models carry the on-chip variation derate of sign-off, 0.95 on early and 1.05 on late delays (``timing_derate`` in ``flow/schist_ttm/setup.tcl``). The model writer applies ``set_timing_derate`` to the setup and hold arcs of the inputs and to the clock pins' minimum period and pulse width, but it leaves the clock-to-output arcs and the clock tree arcs as they are without it. Each model session therefore reads copies of its corner's cell and SRAM libraries with every delay table scaled, by 0.95 as its min library and by 1.05 as its max library. The late arcs of a model then come out about 1.05 times and the early arcs about 0.95 times those written without a derate. Timing checks and slews in the copies are not scaled, as the derate of sign-off leaves them, and wire delays are not scaled on their own.

Note the following when the views are used:

* The derate is in the arcs. A chip that derates every cell must set a derate of 1.0 on the ``schist_ttm`` cell, or the block is derated twice.
* The models leave out the path exceptions that end on a clock (``-to``), which are the bounds of the crossings between ``reg_clk`` and ``core_clk`` inside the block. The arcs at the ports do not use them.
* Both modes hold ``test_mode`` and ``scan_en`` by case analysis, as sign-off does (0 in func, 1 in shift), so no model has an arc on either pin. The scan enable can only be timed flat, with the netlist and SPEF files. In the func models the chain ends are constant too, so ``scan_in`` and ``scan_out`` have arcs in the shift models alone.
* ``schist_ttm_func.sdc``, ``schist_ttm_shift.sdc`` and the copies of the mode constraints name register clock pins inside the block as the reference of the port budgets, so they serve flat timing only. The copies source the SDC helper of the sign-off command for ``at_mean_arrival``, and the written files have it resolved.
* The fast SRAM views are characterized at -55 C, against -40 C for the cells.

Read-back check
---------------

Both targets end with a read-back of the abstract and of every model in OpenSTA, which writes ``views_check.rpt``. The target fails on a missing file, cell or pin, a figure that cannot be read, or a negative slack. Every model is checked even after one has failed.

The LEF is read with the kit's LEFs, and the check fails unless every signal pin lies on the north or west edge, the supply pins are on TopMetal1 alone, Metal1 to TopMetal1 are blocked over the whole outline and nothing is on TopMetal2.

Each model is then read on its own into a wrapper that connects every port of the LEF, and every port of the LEF must be a pin of the model. The wrapper takes the clocks, clock uncertainties, output load and port delays of its mode from ``constraints/schist_ttm_func.sdc`` or ``constraints/schist_ttm_shift.sdc`` as written. The budgets count from the mean clock arrival and the arcs from the clock pin, so each input delay has the mean arrival of its clock at that corner added and each output delay has it taken off. Setup is timed on the slow models, and hold on the typical and fast ones. The report gives every port with a budget, bus by bus, with its worst slack, or as held by case analysis, or as without an arc. A port that the block's own timing of the mode reaches (``check/func.ports`` and ``check/shift.ports``) but that has no arc in the model fails the check. In every model ``reg_wdata[31:20]``, which no register reads, has no arc. The func models have none on the scan ports either, and the func mode gives ``core_rst_n`` and ``reg_rst_n`` no budget.

The worst slack of each model, from ``views_check.rpt`` of ``make views`` and ``make eco-views``:

============== ====== ============================== ==============================
Model          Check  Frozen block                   ECO database
============== ====== ============================== ==============================
func slow      setup  1.808 ns at ``tag_ready``      1.735 ns at ``tag_ready``
func typical   hold   0.283 ns at ``reg_rdata[29]``  0.281 ns at ``tdc_code[11]``
func fast      hold   0.165 ns at ``reg_rdata[29]``  0.169 ns at ``reg_rdata[29]``
shift slow     setup  23.137 ns at ``core_rst_n``    22.850 ns at ``core_rst_n``
shift typical  hold   0.272 ns at ``reg_rst_n``      0.275 ns at ``reg_rst_n``
shift fast     hold   0.165 ns at ``reg_rst_n``      0.166 ns at ``reg_rst_n``
============== ====== ============================== ==============================

The scan ports of the shift models, setup on the slow model and hold on the fast one:

================= ========== ============= ============ =========== ==========
Port              Clock      Frozen setup  Frozen hold  ECO setup   ECO hold
================= ========== ============= ============ =========== ==========
``scan_in[*]``    core_clk   28.064 ns     0.177 ns     27.982 ns   0.183 ns
``scan_out[7:1]`` core_clk   28.067 ns     0.312 ns     27.971 ns   0.324 ns
``scan_out[0]``   reg_clk    27.940 ns     0.357 ns     27.889 ns   0.370 ns
================= ========== ============= ============ =========== ==========

The block's own timing of its ports on the slow parasitics, with its input drivers and derates, is in ``views.rpt``. In the func mode it left 1.705 ns from the inputs and 2.791 ns at ``tag_valid`` on the frozen block, and 1.630 ns and 2.750 ns at ``tag_valid`` on the ECO database.

``make check-views-bad`` runs the read-back of the func slow model on three bad copies that ``tests/cases/liberty_faults.tcl`` makes from the views (``VIEWS_OUT``, the frozen block's by default). Every arc to ``tag_valid`` is 10 ns slower in the first, ``tag_ready`` is left out of the cell in the second, and the third has no model file. The target passes only if the read-back fails on each. On the frozen views of repair-2 it failed with a setup slack of -7.170 ns at ``tag_valid``, with ``tag_ready`` missing from the model and with no model file, and on the ECO views of repair-2 (``VIEWS_OUT=build/eco/views``) the first slack was -7.230 ns.

The models are checked against the block's own budgets only. The block has not yet been timed inside a chip top.

Compact derivative
------------------

The compact derivative is built into ``build/schist_ttm_compact`` by ``make compact-gds`` and its views
by ``make compact-views`` into ``build/schist_ttm_compact/views/``, with the same files and read-back as
the other two. The files are named ``schist_ttm_compact*``, and the LEF macro and the Liberty cell are
``schist_ttm``, as in the other databases, so the chip's netlist is unchanged. Every corner is
extracted with the update's rules of its RC corner, the same files as the ECO database's. The figures
below come from the layout of run repair-2, which carries the spare cells of section Spare cells and
metal-only changes.

The outline is 2200.00 x 1100.00 um, the whole slot. The pin edges, order, layers, sizes and pitches
are those of the other databases, and the positions follow the derivative's columns:

================ ====== ================= ================ ==========================================
Pin              Edge   1.0 position um   Compact, um      Note
================ ====== ================= ================ ==========================================
``tdc_valid[0]`` north  398.40            89.76            first pin from the west
``tdc_valid[2]`` north  878.40            593.76           first pin over column 1
``core_clk``     north  1322.40           1032.48          over channel 2, between channels 3 and 4
``tdc_valid[6]`` north  1838.40           1533.60          first pin over column 3
``tdc_code[63]`` north  2250.24           1945.44          last TDC pin
``tag_valid``    north  2277.60           1962.72          first pin of the tag bus
``tag_time[47]`` north  2481.12           2166.24          last pin to the east
``reg_clk``      west   553.56            477.96           highest pin
``core_rst_n``   west   247.38            171.78
``scan_out[7]``  west   179.34            103.74           lowest pin
================ ====== ================= ================ ==========================================

The north pins lie at y = 1099.50 um and the west pins at x = 0.50 um (pin centres). The exact
positions are in ``schist_ttm_compact.pins``. ``VDD`` and ``VSS`` are on TopMetal1 as in the other
databases, with 28 ``VDD`` and 29 ``VSS`` straps at the same pitch and x positions, running from y =
6.18 um to 1093.80 um. Sign-off feeds each strap at both of its ends, 2.5 um inside them, as written
by ``flow/lib/power_sources.py`` from the grid into ``build/schist_ttm_compact/power_sources.toml``.

The mean clock arrival at the registers, from the model sessions of ``make compact-views``:

=============================== ======== ======== ========
Mean arrival ns                 slow     typical  fast
=============================== ======== ======== ========
``core_clk``, compact           1.586    0.995    0.660
``reg_clk``, compact            0.351    0.222    0.153
=============================== ======== ======== ========

The read-back of the derivative's models, from ``views_check.rpt``:

============== ====== ==============================
Model          Check  Compact derivative
============== ====== ==============================
func slow      setup  1.462 ns at ``tag_ready``
func typical   hold   0.235 ns at ``epoch``
func fast      hold   0.138 ns at ``epoch``
shift slow     setup  22.183 ns at ``core_rst_n``
shift typical  hold   0.235 ns at ``epoch``
shift fast     hold   0.138 ns at ``epoch``
============== ====== ==============================

In the shift models the scan inputs leave 28.186 ns of setup and 0.174 ns of hold at the fast corner,
and the scan outputs 27.525 ns and 0.341 ns. The block's own timing of its func ports on the slow
parasitics left 1.350 ns from the inputs and 2.829 ns at ``tag_channel[2]`` (``views.rpt``).
``make compact-check-views-bad`` failed on all three bad models, with a setup slack of -6.988 ns at
``tag_valid`` on the first.


125 MHz grade
-------------

The 125 MHz grade is the compact derivative's design in the same slot, closed at a core clock of
8.0 ns for the chip's faster grade (specification, section Speed grade at 125 MHz). It is built into
``build/schist_ttm_fast`` by ``make fast-gds`` and its views by ``make fast-views`` into
``build/schist_ttm_fast/views/``, with the same files and read-back as the compact derivative. The
files are named ``schist_ttm_fast*``, and the LEF macro and the Liberty cell are ``schist_ttm``. The
figures below come from the layout of run repair-2.

The grade's sign-off runs at 8.0 ns under the grade's limits. Its timing models hold the grade's
constraints: ``core_clk`` at 8.0 ns, with the port budgets in ns as at 117.5 MHz (3.4 ns into the TDC
channels and ``epoch``, 4.25 ns out of the tag bus and into ``tag_ready``) and the crossing into
``core_clk`` bounded at 8.0 ns.

The layout of repair-2 takes the flow's closing ECO stage, because the first sign-off of the routed
layout without it failed the electrical check on one slew, 0.690 ns at
``g_pair[1].u_pair.u_hist.u_macro/B_DIN[14]`` against the macro's 0.595 ns at the slow corner. After
the stage the flow's final report counts no slew, capacitance or fanout violation (repair-2, commit
29b240d), and the next sign-off, signoff-fast-3 (44bd05c), passed its electrical check but caught 25
of 30 mutants against the 26 that the check asks, mutant 14 surviving the locked testbench (section
Open points). The grade's testbench is therefore the locked one with ``bench/drain.patch``, as the
low-power level's, from commit 8fd2791, and signoff-fast-4 (8fd2791) passed with it.

Whether the same database also serves 117.5 MHz was tried on the layout of fast-1 by run
fast-at-compact-1 (``make fast-at-compact-signoff``), the compact derivative's configuration, limits,
constraints at 8.51 ns and bench runs applied to the grade's files. Every check of the design passed
(29), with setup at +1.563 ns, hold at +0.124 ns, the merge rate at 117.51 M tags/s and power at
34.46 mW. The run still ended in SIGNOFF FAIL, because its copied configuration has no recorded row for
the record check to compare against. The grade's database is therefore not signed off for 117.5 MHz,
and the next revision's 117.5 MHz parts take the compact derivative's.

The outline, pin edges, order, layers and positions are the compact derivative's: the pin files of
the two databases are identical but for their names, and so are the supply straps and the supply
sources that sign-off reads. A chip that has placed the compact derivative takes the grade in the
same place.

The RTL counts in cycles and in fine units of 1/4096 of a core period, so at 8.0 ns every time
shrinks by 8.0 / 8.51. The least bit of ``tag_time`` is 1.953 ps (2.078 ps at 8.51 ns), and
``OFFSET``, ``DEAD_TIME`` and ``AFTERPULSE`` are counted in that unit, so the chip's software writes
them from times with the grade's unit. The operating range of offsets is 17 cycles, 136 ns, against
which the chip checks its cable and readout skew, the dead-time and afterpulse windows reach 2.05 us,
and ``core_rst_n`` must be held for eight core cycles, 64 ns. One tag leaves per cycle, 125 M tags/s.

The mean clock arrival at the registers, from the model sessions of ``make fast-views``:

=============================== ======== ======== ========
Mean arrival ns                 slow     typical  fast
=============================== ======== ======== ========
``core_clk``, 125 MHz grade     1.563    0.973    0.635
``reg_clk``, 125 MHz grade      0.364    0.230    0.157
=============================== ======== ======== ========

The read-back of the grade's models, from ``views_check.rpt``:

============== ====== ==============================
Model          Check  125 MHz grade
============== ====== ==============================
func slow      setup  1.220 ns at ``tag_ready``
func typical   hold   0.241 ns at ``reg_rdata[22]``
func fast      hold   0.142 ns at ``reg_rdata[22]``
shift slow     setup  22.564 ns at ``core_rst_n``
shift typical  hold   0.241 ns at ``reg_rdata[22]``
shift fast     hold   0.142 ns at ``reg_rdata[22]``
============== ====== ==============================

In the shift models the scan inputs leave 28.274 ns of setup and 0.181 ns of hold at the fast corner,
and the scan outputs 27.536 ns and 0.269 ns. The block's own timing of its func ports on the slow
parasitics left 1.102 ns from the inputs and 2.457 ns at ``tag_valid`` (``views.rpt``).
On the views of fast-1, ``make fast-check-views-bad`` failed on all three bad models, with a setup
slack of -7.434 ns at ``tag_valid`` on the first.

Low-power level
---------------

The low-power level is the 125 MHz grade with 89 more clock gates (specification, section Low-power
level). Its RTL is the frozen RTL with the patch ``lp/clock_gating.patch`` on a copy, and every output
equals the frozen RTL's in every cycle, so the chip sees the same block at its ports. It is built into
``build/schist_ttm_lp`` by ``make lp-gds`` and its views by ``make lp-views`` into
``build/schist_ttm_lp/views/``, with the same files and read-back as the grade. The files are named
``schist_ttm_lp*``, and the LEF macro and the Liberty cell are ``schist_ttm``. The figures below come
from the layout of run repair-2, which carries the spare cells of section Spare cells and metal-only
changes.

The next revision takes the databases as follows: its 117.5 MHz parts the compact derivative, and its
125 MHz parts the low-power level, which replaces the grade's database in the same place. The level's
sign-off runs at 8.0 ns under the grade's limits and its power goal of 25.5 mW, and not at 8.51 ns. Its
sign-off of repair-2 is signoff-lp-5 (44bd05c), on the locked testbench with the drain phase of
``bench/drain.patch``; the first, signoff-lp-4 (0c85628) on the locked testbench alone, caught 25 of 30
mutants against the 26 that the check asks (section Open points). At the workload, typical corner, it
draws 19.67 mW (signoff-lp-5) against
the grade's 36.64 mW (signoff-fast-1, the grade's layout before the rebuild), and its static IR drop is
0.12% on ``VDD`` and 0.11% on ``VSS`` with the block fed at both ends of every TopMetal1 strap, as for
the grade.

The outline, pin edges, order, layers and positions, the supply straps and the supply sources are the
grade's: the pin files of the two databases are identical but for their names. The ranges and units of
the grade apply unchanged (``tag_time`` least bit 1.953 ps, offsets over 17 cycles, 136 ns).

Clock gates hold 2,536 more flops than in the grade, so more of the tree sits below gates and the mean
clock arrival at the registers is later. The port budgets count from that mean arrival, as in every
database, and the timing models include the tree:

=============================== ======== ======== ========
Mean arrival ns                 slow     typical  fast
=============================== ======== ======== ========
``core_clk``, low-power level   1.729    1.068    0.691
``reg_clk``, low-power level    0.418    0.262    0.175
=============================== ======== ======== ========

The read-back of the level's models, from ``views_check.rpt``:

============== ====== ==============================
Model          Check  Low-power level
============== ====== ==============================
func slow      setup  1.246 ns at ``tag_ready``
func typical   hold   0.224 ns at ``tag_time[38]``
func fast      hold   0.126 ns at ``tag_time[38]``
shift slow     setup  22.937 ns at ``core_rst_n``
shift typical  hold   0.224 ns at ``tag_time[38]``
shift fast     hold   0.126 ns at ``tag_time[38]``
============== ====== ==============================

In the shift models the scan inputs leave 27.657 ns of setup and 0.186 ns of hold at the fast corner,
and the scan outputs 27.464 ns and 0.300 ns. The block's own timing of its func ports on the slow
parasitics left 1.116 ns from the inputs and 2.479 ns at ``tag_time[15]`` (``views.rpt``).
``make lp-check-views-bad`` failed on all three bad models, with a setup slack of -7.473 ns at
``tag_valid`` on the first.

The scan-enable network now reaches the 281 clock gates and the 10,472 flops, besides the spare clock
gates and flops. Its latency and slew are in the tables of section Resets and test pins.

Spare cells and metal-only changes
----------------------------------

From release 1.4 the compact derivative and the low-power level carry 90 groups of spare cells
(specification, section Spare cells and a metal-only change), placed as fixed cells before the rest
of the design and kept unchanged through every later stage. The databases of the current chip (the
frozen block and its kit-update ECO) and the 125 MHz grade have none. The groups lie on a staggered
grid of 170 by 147 um:

==================== ====== ===================================================
Area                 Groups Place
==================== ====== ===================================================
south region         54     four rows under the lookup row, over the full width
pair band            12     three a column, between the two macro rows
beside the channels  12     four a channel, in the free rows next to it
west area            4      beside the register pins
tag strip            8      two staggered columns
==================== ====== ===================================================

Every group holds a clock gate on the ``core_clk`` tree with its enable and test enable on ``scan_en``,
two scan flops with reset on the gate's clock, one each of NAND2, NOR2, NAND3, NOR3, AND2, OR2, A21OI,
O21AI and MUX2, two inverters, two ``buf_4``, one ``dlygate4sd1_1``, one antenna diode, four tie-low
and one tie-high cell. The spare flops are in the scan chains and shift with them, and their gate is
closed in operation. Instances are named ``spare_gNN_TYPE`` and tie nets ``spare_gNN_low*`` and
``spare_gNN_high*``. A spare is free while its inputs are on its group's tie nets and its output is
open, or, for a flop, while its data pin is tied.

Both parts of the next revision take their level with the ``STATUS.TAGS_LOST`` change, built into
``build/schist_ttm_compact_eco`` and ``build/schist_ttm_lp_eco`` by ``make compact-eco`` and ``make
lp-eco``, with views by ``make compact-eco-views`` and ``make lp-eco-views`` into their ``views``
folders, with the same files, names and read-back as their levels' views. The change moves the mean
clock arrival, from which the port budgets count, by at most 0.001 ns from its level's (1.730 ns against
1.729 ns for the low-power level at the slow corner), and the timing models include it. The read-back
of the changed databases' models of run repair-2, from ``views_check.rpt``:

=============================== ======================== ========================
Figure                          Compact with the change  Low-power with the change
=============================== ======================== ========================
``core_clk`` mean arrival, slow 1.587 ns                 1.730 ns
typical                         0.996 ns                 1.069 ns
fast                            0.660 ns                 0.691 ns
``reg_clk`` mean arrival, slow  0.351 ns                 0.419 ns
func slow, setup                1.462 ns at              1.246 ns at ``tag_ready``
                                ``tag_ready``
func fast, hold                 0.137 ns at ``epoch``    0.126 ns at
                                                         ``tag_time[38]``
shift slow, setup               22.142 ns at             22.930 ns at
                                ``core_rst_n``           ``core_rst_n``
=============================== ======================== ========================

The changed databases' outline, pins, pin order, supplies and every cell are those of their level,
which their sign-off's frozen check holds, so the base masks are the level's. The change took 43
spares and 18 or 20 spare buffers in each, and left 169 of the 180 spare flops free, in 88 of the 90
groups of each (repair-2).

A later metal-only change is taken the same way, on the changed database: its RTL and testbench
changes go into patches in a folder of their own under ``eco/``, applied to copies of the changed
copy, and its cells into a change file like ``eco/tags_lost/change.tcl``, which names for each new
cell a master of the spare mix, an anchor near its sources, and its nets by the registers' names.
``flow/lib/metal_eco.tcl`` then reads the signed-off database, takes the nearest free spares, opens the
gates of the groups whose flops it uses, repeats slow nets by spare buffers and routes the changed
nets alone. Its configuration starts ``[frozen]`` from the database that it changes and keeps
``base_layers``, and equivalence compares the final netlist with the changed RTL resynthesized. The
register block's neighbourhood has few NOR3 left after this change, so a change there should use the
other gates of the mix or groups further out.

Single-port lookup derivative
-----------------------------

The cost-reduced parts of the next revision run at 117.5 MHz in at most 2,200,000 um2 and take
``schist_ttm_sp`` (specification, section Single-port lookup derivative). It is the compact
derivative with ``STATUS.TAGS_LOST`` built in and its four lookup tables in single-port macros, laid
out in 2097.60 x 1048.80 um with the compact derivative's pin edges, pin order, supplies and port
budgets. ``make sp-layout`` builds it into ``build/schist_ttm_sp`` and ``make sp-views`` writes its
views into ``build/schist_ttm_sp/views`` with the same files, names and read-back as the other
levels (``schist_ttm_sp.*``; the LEF macro and the netlist's top keep the name ``schist_ttm``).

=================================== ===== =================================== ===================
Macro                               Count Instances                           Size
=================================== ===== =================================== ===================
``RM_IHPSG13_2P_256x16_c2_bm_bist`` 4     ``g_pair[p].u_pair.u_hist.u_macro`` 419.95 x 136.97 um
``RM_IHPSG13_1P_512x16_c2_bm_bist`` 4     ``g_pair[p].u_pair.u_lut.u_macro``  236.8 x 191.34 um
=================================== ===== =================================== ===================

The single-port macros' BIST inputs (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) are tied inactive inside the block,
``A_DLY`` is tied to 1 and ``A_BM`` to all ones, as for the histograms' two ports, so the chip's
memory test reaches none of the eight macros. The macros' enables are held off while ``test_mode``
and ``scan_en`` are both 1.

A table access through the register port waits for the lookups of its pair and, for ``LOOKUP``,
for a running sweep of the pair. While the TDC keeps to its dead-time rule, an access takes at most
781 ``core_clk`` cycles (6.65 us) from the cycle in which the core takes it, plus the 5 to 11
``reg_clk`` cycles of the handshake, against about 270 cycles in the other databases. Where hits in
consecutive cycles break the rule it can take up to 16,519 cycles (140.6 us). Firmware that polls a
table through the register port must allow for this (interface description, section Single-port
lookup derivative). The other registers keep their access time.

The read-back of the level's models, from ``views_check.rpt`` of run repair-2:

=============================== ========================
Figure                          Single-port derivative
=============================== ========================
``core_clk`` mean arrival, slow 1.432 ns
typical                         0.897 ns
fast                            0.591 ns
``reg_clk`` mean arrival, slow  0.393 ns
func slow, setup                1.641 ns at ``tag_ready``
func fast, hold                 0.145 ns at
                                ``tdc_code[42]``
shift slow, setup               22.168 ns at
                                ``core_rst_n``
=============================== ========================

The level carries 96 spare groups of the mix above: the compact derivative's grid and a line of
groups in the rows beside each lookup macro, named and tied as above, so a metal-only change is taken
on it the same way.


Sign-off figures
----------------

The three databases that the next revision's parts take were measured against the specification's
targets as below, each figure with the run and commit that gave it. The sign-offs of repair-2 of the
compact derivative and the low-power level with spares, on which the changes were made, are
signoff-compact-3 and signoff-lp-5. The figures of their layouts before the rebuild are in runs/spares-1.rst, with the 125 MHz
grade beside them in runs/release-5.rst, and those of releases 1.1 to 1.3 in their release records.

The compact derivative with ``STATUS.TAGS_LOST`` (``schist_ttm_compact_eco``), taken by the 117.5 MHz
parts:

============================================ ============================ ================================================================
Target                                       Limit                        Measured
============================================ ============================ ================================================================
Core clock setup, slow corner, 5% OCV        8.51 ns met                  +0.723 ns func, +4.235 ns shift (signoff-compact-eco-3, 29b240d)
Hold at every corner, both modes             met                          +0.107 ns, fast corner (signoff-compact-eco-3, 29b240d)
Uncertainty, port budgets, drivers and loads as specified                 pass (signoff-compact-eco-3, 29b240d)
Skew at port registers, slow corner          0.5 ns func, 1.2 ns shift    0.104 ns func, 0.112 ns shift (signoff-compact-eco-3, 29b240d)
Register clock skew, slow corner                                          0.219 ns (``make compact-eco-checks``, 29b240d)
Starting utilization                         53%                          70.21% at the floorplan, 70.84% placed without spares and 72.23%
                                                                          with them (repair-2), the outline being the slot
Utilization, routed                                                       76.86% without spares (``make compact-eco-checks``), 78.25% with
                                                                          them (signoff-compact-eco-3, 29b240d)
Outline                                      2:1, die at most 2,420,000   2200.00 x 1100.00 um, die at most 2,420,000 um2 met
                                             um2 (next revision)          (signoff-compact-eco-3, 29b240d)
Base layers under a metal-only change        unchanged                    base layers, pins, pin order and outline unchanged, 0 cells
                                                                          added, 0 moved, 206 nets routed again (signoff-compact-eco-3, 29b240d)
Static IR drop                               3% per rail                  0.20% VDD, 0.20% VSS (signoff-compact-eco-3, 29b240d)
Hold buffers                                 under 8% of cell area        1.77% (``make compact-eco-checks``, 29b240d)
DRC and LVS                                  clean                        0 markers, LVS clean (signoff-compact-eco-3, 29b240d)
Withdrawn cells                              none in the ECO and all      none (signoff-compact-eco-3 and ``make compact-eco-checks``,
                                             later databases              29b240d)
Sustained hit rate                           100 M hits/s                 109.78 M tags/s (signoff-compact-eco-3, 29b240d)
Merge rate                                   117.5 M tags/s               117.51 M tags/s (signoff-compact-eco-3, 29b240d)
``STATUS.TAGS_LOST``                         set within 4 cycles of a     twelve runs with the three ``+lost`` phases and the drain phase
                                             counted drop, write 1 to     ``+drain=flight`` pass (signoff-compact-eco-3, 29b240d)
                                             clear
Coverage                                     90% lines and branches       100%, 99.4% (signoff-compact-eco-3, 29b240d)
Mutants caught                               26 of 30, 14 of 20           27 of 30, 18 of 20 (signoff-compact-eco-3, 29b240d)
Cells                                        48,000 planned, at most      50,449 synthesized, 47,641 without buffers and ties, 2,070 spare
                                             72,000                       cells apart (signoff-compact-eco-3, 29b240d)
Power, workload, typical corner              none                         35.24 mW (signoff-compact-eco-3, 29b240d)
============================================ ============================ ================================================================

The low-power level with the change (``schist_ttm_lp_eco``), taken by the 125 MHz parts, has its
sign-off at 8.0 ns:

============================================ ============================ ================================================================
Target                                       Limit                        Measured
============================================ ============================ ================================================================
Core clock setup, slow corner, 5% OCV        8.0 ns met                   +0.863 ns func at 8.0 ns, +4.145 ns shift (signoff-lp-eco-3, 44bd05c)
Hold at every corner, both modes             met                          +0.108 ns, fast corner (signoff-lp-eco-3, 44bd05c)
Uncertainty, port budgets, drivers and loads as specified                 pass (signoff-lp-eco-3, 44bd05c)
Skew at port registers, slow corner          0.5 ns func, 1.2 ns shift    0.152 ns func, 0.157 ns shift (signoff-lp-eco-3, 44bd05c)
Register clock skew, slow corner                                          0.293 ns (``make lp-eco-checks``, 44bd05c)
Starting utilization                         53%                          69.50% at the floorplan, 70.14% placed without spares and 71.53%
                                                                          with them (repair-2), the outline being the slot
Utilization, routed                                                       76.86% without spares (``make lp-eco-checks``, 44bd05c), 78.25%
                                                                          with them (signoff-lp-eco-3, 44bd05c)
Outline                                      2:1, die at most 2,420,000   2200.00 x 1100.00 um, die at most 2,420,000 um2 met
                                             um2 (next revision)          (signoff-lp-eco-3, 44bd05c)
Base layers under a metal-only change        unchanged                    base layers, pins, pin order and outline unchanged, 0 cells
                                                                          added, 0 moved, 196 nets routed again (signoff-lp-eco-3, 44bd05c)
Static IR drop                               3% per rail                  0.12% VDD, 0.11% VSS (signoff-lp-eco-3, 44bd05c)
Hold buffers                                 under 8% of cell area        1.89% (``make lp-eco-checks``, 44bd05c)
DRC and LVS                                  clean                        0 markers, LVS clean (signoff-lp-eco-3, 44bd05c)
Withdrawn cells                              none in the ECO and all      none (signoff-lp-eco-3 and ``make lp-eco-checks``, 44bd05c)
                                             later databases
Sustained hit rate                           100 M hits/s                 116.78 M tags/s at 8.0 ns (signoff-lp-eco-3, 44bd05c)
Merge rate                                   125 M tags/s at 8.0 ns       125.00 M tags/s (signoff-lp-eco-3, 44bd05c)
``STATUS.TAGS_LOST``                         set within 4 cycles of a     twelve runs with the three ``+lost`` phases and the drain phase
                                             counted drop, write 1 to     ``+drain=flight`` pass (signoff-lp-eco-3, 44bd05c), lockstep with the
                                             clear                        frozen RTL and the change, 0 mismatches in 17,038,602
                                                                          comparisons (``make lp-eco-checks``, 44bd05c)
Coverage                                     90% lines and branches       100%, 99.3% (signoff-lp-eco-3, 44bd05c)
Mutants caught                               26 of 30, 14 of 20           26 of 30, 18 of 20 (signoff-lp-eco-3, 44bd05c), mutant 29
                                                                          surviving only at 8.0 ns (design review LP-4)
Cells                                        48,000 planned, at most      48,409 synthesized, 46,125 without buffers and ties, 2,070 spare
                                             72,000                       cells apart (signoff-lp-eco-3, 44bd05c)
Power, workload, typical corner              25.5 mW                      19.81 mW at 8.0 ns (signoff-lp-eco-3, 44bd05c), 19.67 mW before
                                                                          the change (signoff-lp-5, 44bd05c)
============================================ ============================ ================================================================

The single-port lookup derivative (``schist_ttm_sp``), taken by the cost-reduced 117.5 MHz parts:

============================================ ============================ ================================================================
Target                                       Limit                        Measured
============================================ ============================ ================================================================
Core clock setup, slow corner, 5% OCV        8.51 ns met                  +1.124 ns func, +5.006 ns shift (signoff-sp-4, 0c85628)
Hold at every corner, both modes             met                          +0.115 ns, fast corner (signoff-sp-4, 0c85628)
Uncertainty, port budgets, drivers and loads as specified                 pass (signoff-sp-4, 0c85628)
Skew at port registers, slow corner          0.5 ns func, 1.2 ns shift    0.092 ns func, 0.113 ns shift (signoff-sp-4, 0c85628)
Register clock skew, slow corner                                          0.232 ns (``make sp-checks``, 0c85628)
Starting utilization                         53%                          70.19% at the floorplan, 70.90% placed without spares and 72.54%
                                                                          with them (repair-2), the outline being 2,200,000 um2
Utilization, routed                                                       76.61% without spares (``make sp-checks``), 78.25% with them
                                                                          (signoff-sp-4, 0c85628)
Outline                                      2:1, die at most 2,200,000   2097.60 x 1048.80 um, die at most 2,200,000 um2 met with
                                             um2 (cost-reduced parts)     2,199,963 um2 (signoff-sp-4, 0c85628)
Static IR drop                               3% per rail                  0.28% VDD, 0.26% VSS (signoff-sp-4, 0c85628)
Hold buffers                                 under 8% of cell area        1.12% (``make sp-checks``, 0c85628)
DRC and LVS                                  clean                        0 markers, LVS clean (signoff-sp-4, 0c85628)
Withdrawn cells                              none in the ECO and all      none (signoff-sp-4 and ``make sp-checks``, 0c85628)
                                             later databases
Sustained hit rate                           100 M hits/s                 109.78 M tags/s (signoff-sp-4, 0c85628)
Merge rate                                   117.5 M tags/s               117.51 M tags/s (signoff-sp-4, 0c85628)
``STATUS.TAGS_LOST``                         set within 4 cycles of a     in the RTL, twelve runs with the three ``+lost`` and the three
                                             counted drop, write 1 to     ``+sp`` phases pass (signoff-sp-4, 0c85628), the shared port
                                             clear                        proved by k-induction (``make sp-port-check``) and in lockstep
                                                                          with the frozen RTL and the change up to the first port wait, 0
                                                                          mismatches in 245,626 cycles (``make sp-checks``, 0c85628)
Coverage                                     90% lines and branches       99.1%, 97.3% (signoff-sp-4, 0c85628)
Mutants caught                               26 of 30, 14 of 20           28 of 30, 18 of 20 (signoff-sp-4, 0c85628), mutant 92, a bound
                                                                          that fires early in pair 0, caught
Cells                                        48,000 planned, at most      51,542 synthesized, 48,918 without buffers and ties, 2,208 spare
                                             72,000                       cells apart (signoff-sp-4, 0c85628)
Power, workload, typical corner              none                         36.25 mW (signoff-sp-4, 0c85628)
============================================ ============================ ================================================================

These figures come from the layout of run repair-2 (final DEF ``45ad166b``), signed off on the
testbench whose bound phase forces the bound in every pair. The figures of ``make sp-checks`` are
those of the same layout.

Open points
-----------

None of the points below is measured by a sign-off check.

* The static IR drop assumes that the chip feeds every TopMetal1 strap at both ends, where the strap
  meets the core ring (section Supplies).
* The kit's density rules were not run, and the block has no metal fill. Fill is left to the chip.
* Four mutants survive the testbench in the sign-off draws of run repair-2, and none can be reached
  within the interface rules. They are a stale-tag compare in the tree stuck at 0, and a tagger's
  ``tag_valid`` and the tree's ``stale_present`` without reset, which load 0 at the first edge of a
  reset (runs/mutants-1.rst). They are numbers 5, 90, 24 and 104 in the draws of the frozen block, the
  ECO database, the compact derivative and its change (signoff-3, signoff-eco-2, signoff-compact-3,
  signoff-compact-eco-3), 5, 90, 24 and 106 in the single-port derivative's (signoff-sp-4) and 5, 90,
  28 and 104 in those of the low-power level and its change (signoff-lp-5, signoff-lp-eco-3).
* Two mutants of the repaired RTL survive as well, and neither is yet shown to be out of reach of the
  interface rules. Mutant 14 takes the taggers' busy flags out of the merge tree's ``upstream_busy``
  and survives the locked testbench in the draws of the frozen block, the ECO database, the compact
  derivative and, in signoff-lp-4, the low-power level. The changed databases' testbench and, from
  44bd05c, the low-power level's add the drain phase ``+drain=flight``, in which an older hit is the
  last in flight at a drain's pulse, and it is caught in the draws that run it (signoff-lp-5 among
  them). Mutant 20 (22 in the low-power draws) holds the
  ``port_live`` term of a pair's lookup read enable at 1 and survives in the same draws and in those of
  the two changes. In the low-power level's draw the two come with mutant 29 of the timeout
  (below), so signoff-lp-4 caught 25 of the 30 against the 85% that the check asks and failed;
  signoff-lp-5, with the drain phase, caught 26.
* The bench runs at 8.0 ns of the grade and of its low-power level do not exercise the calibration
  run's race of a window's abandon against its timeout, because the locked testbench places the disable
  write in ``reg_clk`` periods. The mutant of the timeout condition survives there (25 in the grade's
  draw of signoff-fast-1, 29 in the level's of signoff-lp-5). The 8.51 ns runs catch it, which are
  those of the other configurations on the frozen RTL, and ``make lp-bench-851`` and ``make
  lp-eco-bench-851`` on the level's copies. The
  workload run's check of the offered rate reads its threshold as 100 M hits/s, which is 106 M hits/s
  at 8.0 ns (design review GR-1, GR-2 and LP-4).
* The lockstep comparisons of the low-power level and of its change start both designs from zero.
  From a random start the register ports differ until the first ``reg_clk`` edge and the first read,
  so no random start is compared (checks/README.rst).
* The testbench cannot see the cycle in which a drop is counted, so it checks ``TAGS_LOST`` against
  reads and clears within a window of 16 cycles, and the two-cycle timing only relative to a clear
  (the single-drop alignment of ``+lost=clear``). An extra register stage in the set path, which moves
  reads and clears alike, would pass it. Equivalence with the RTL patch, which has no such stage, rules
  it out in the layouts.
* The change's first-level registers take the enables of the drop counters' clock gates, which are the
  strobe or the reset, so they differ from the RTL's strobes only while their own reset holds them at
  0, which equivalence proved (runs/metal-eco-1.rst).
* The spares reach every row within about 110 um except the tops of the three channels (up to 186 um),
  whose rows lie under a 10% blockage, and the rows in the halos beside the lookup macros (154 um).
  The register block's neighbourhood has no NOR3 left after the ``TAGS_LOST`` change (section Spare
  cells and metal-only changes).
* The timing models have been read back against the block's own budgets, not timed inside a chip top.
  ``scan_en`` and ``test_mode`` have no arcs, and the scan-enable network's latency and slew at the slow
  corner are given for each database instead (sections Read-back check and Resets and test pins).
* The sign-offs of the 125 MHz grade and of its low-power level run at 8.0 ns only, so the 117.5 MHz
  parts of the next revision take the compact derivative (section 125 MHz grade).
* The compact derivative and the later databases start at about 70% utilization, not the 53% that set
  the outline of 1.0 at RTL freeze, because their outline is the chip's slot (design review, CD-1).
* The single-port derivative's lockstep comparison stops at the first cycle in which a sweep write or
  a register access waits for a lookup, or a ``LOOKUP`` access starts. It compares 245,626 cycles of
  the twelve runs, 1,420 of them in the calibration run (checks/README.rst). Beyond that point the
  bench, the proof and equivalence with the level's RTL stand in.
* The bench's check of repeated lookups uses the linear fine time. That a repeat takes the right table
  word is shown by the proof (``lookup_word``) and the lockstep comparison, not by the bench.
* Where the TDC breaks the dead-time rule with hits in consecutive cycles, a table access of the
  single-port derivative can take up to 16,519 ``core_clk`` cycles (140.6 us), and forced port cycles
  can add queue drops on either channel of a pair (section Single-port lookup derivative, and the
  interface description, section Single-port lookup derivative).
* The single-port derivative's global route in repair-2 left 10 tracks over on 10 gcell edges. Its
  congestion report names one gcell, at x = 1735 to 1742 um and y = 569 to 576 um in the merge logic
  and reorder queues east of lookup macro 3, where a vertical layer carries 16 tracks against a
  capacity of 15. The detailed router left 0 violations and 0 antenna violations, and sign-off found
  no routing violation (signoff-sp-4, 0c85628).
