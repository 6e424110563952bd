Schist-TTM integration
======================

Schist-TTM is delivered to the chip as a flat hard block with eight two-port SRAMs inside. The TDC front end abuts its north edge and the sifting block takes the tag stream from the same edge, further east. The register port, the resets and the test pins enter from the west. The chip connects the block's supplies on TopMetal1 and keeps TopMetal2 over the block for its own routing.

Eight databases are built. The frozen block is the layout of run route-3 (``build/schist_ttm/6_final.odb``). The ECO database (``build/eco/final.odb``) is that layout brought under the kit update, as Kit update ECO (``eco/README.rst``) describes, and it is the one that the chip takes once it is signed off. Both have the same outline, pins and supplies. The figures of the frozen block below come from route-3, and those of the ECO database from run eco-2. The compact derivative, the same design laid out in the smaller slot of the chip's next revision on the kit's late release, is the third (section Compact derivative below), the 125 MHz grade, the same design in the same slot closed at 8.0 ns for the chip's faster grade, the fourth (section 125 MHz grade below), and the grade's low-power level, with clock gates on the banks that the grade loads in every cycle, the fifth (section Low-power level below). From release 1.4 the compact derivative and the low-power level carry spare cells, and each of them takes the ``STATUS.TAGS_LOST`` change as a metal-only ECO, the sixth and seventh databases (section Spare cells and metal-only changes below). The README gives the frozen block's and the ECO database's figures against the specification's targets, and section Sign-off figures below those of the databases that the next revision's parts take.

======================== ==================== =============================== ===========================
Chip revision and grade  Slot                 Database                        Views
======================== ==================== =============================== ===========================
current, 117.5 MHz       2525.04 x 1262.52 um ECO database (eco-2)            ``make eco-views``
next, 117.5 MHz          2200 x 1100 um       compact derivative with the     ``make compact-eco-views``
                                              change (metal-eco-compact-1)
next, 125 MHz            2200 x 1100 um       low-power level with the change ``make lp-eco-views``
                                              (metal-eco-lp-1)
next, 117.5 MHz,         2097.6 x 1048.8 um   single-port lookup derivative   ``make sp-views``
cost-reduced                                  (sp-5)
======================== ==================== =============================== ===========================

The next revision's 125 MHz parts take the low-power level, which is the 125 MHz grade (fast-1) with
more clock gates and the same pins, supplies and timing limits. The grade's database stays signed off
and serves as the level's reference. Both parts of the next revision now take their level with the
metal-only change, whose base layers are those of the level with spares (spares-3), so the base masks
can be made from either. The cost-reduced parts take the single-port lookup derivative, the eighth database, which has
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

The static IR drop of route-3 was 0.23% on ``VDD`` and 0.22% on ``VSS``, with the block fed at both ends of each TopMetal1 strap, where the strap meets the core ring (y = 8.0 um and y = 1254.0 um). A chip grid that feeds fewer points gives a larger drop inside the block, and the chip's own drop up to the strap ends adds to these figures within the 3% limit of the specification.

Clocks and port budgets
-----------------------

``core_clk`` enters from the north beside the TDC channels, and ``reg_clk`` from the west. The two clocks are asynchronous in operation. The block builds its own trees, and the sixteen SRAM clock pins are driven on a separate branch that arrives ahead of the registers.

The port budgets of the block constraints count from the mean arrival of the clock at the block's registers, not from the clock pin. The timing models start their arcs at the clock pin and include the tree, so a chip timed with them needs no correction. A chip that balances its own clock tree against the block takes the mean arrival below as the block's insertion delay.

=============================== ======== ======== ========
Mean arrival ns                 slow     typical  fast
=============================== ======== ======== ========
``core_clk``, frozen block      1.353    0.850    0.565
``core_clk``, ECO database      1.397    0.876    0.580
``reg_clk``, frozen block       0.364    0.233    0.161
``reg_clk``, ECO database       0.371    0.237    0.164
=============================== ======== ======== ========

These are printed by the model sessions of ``make views`` and ``make eco-views`` (``logs/func_slow.log`` and so on) and repeated in ``views_check.rpt``. They are taken midway between the early and late arrivals, with the ideal input transition of the models. With the block constraints' input driver on ``core_clk`` the slow figure is 1.493 ns for the frozen block and 1.544 ns for the ECO database (``views.rpt``).

Resets and test pins
--------------------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and released through the two-flop synchronizer of its own clock, and its minimum length is given in the interface description. In operation ``test_mode`` and ``scan_en`` must be held at 0. The chip's test controller drives both to 1 for scan shift, with ``core_clk`` and ``reg_clk`` in phase at 40 ns.

A core reset keeps the SRAM contents. The lookup macros' pins are decoded only from registers without an asynchronous reset, so an asserting ``core_rst_n`` moves none of them between clock edges, and no edge after the first writes a lookup word (specification, section Resets). The histograms are cleared by the pass that follows every core reset. ``make macro-pins-check`` checks this on the synthesized and final netlists of each database, and ``make sp-macro-pins-check`` on those of the single-port lookup derivative.

Every flop is a muxed-D scan flop in one of eight chains from ``scan_in[k]`` to ``scan_out[k]``.

===== ===== ==================================================================
Chain Flops Content
===== ===== ==================================================================
0     1309  1238 ``core_clk`` flops, a lockup latch, 71 ``reg_clk`` flops
1-6   1309  ``core_clk`` flops
7     1308  ``core_clk`` flops
===== ===== ==================================================================

``scan_out[0]`` leaves from a ``reg_clk`` flop, and the other outputs from ``core_clk`` flops.

No timing model has an arc on ``scan_en`` or ``test_mode``, which the models hold by case analysis,
so the scan-enable network is given here. ``scan_en`` reaches the scan-enable pins (``SCE``) of the
10,471 flops and the 192 clock gates (281 in the low-power level) through a buffer tree that the layout builds and that the
repairs extend. ``make scan-enable-figures`` (``flow/lib/scan_enable.tcl``) times it from the port,
driven by ``sg13g2_buf_4``, on the flow's slow-corner extraction of each routed database:

======================== ====================== ================= ==================================
Database                 Latency from the port  Worst slew        at
======================== ====================== ================= ==================================
frozen block (route-3)   0.545 to 6.820 ns      0.421 ns          ``g_pair[2].u_pair.look_lut_fine[0]``
ECO database (eco-2)     0.594 to 7.136 ns      0.436 ns          ``g_pair[1].u_pair.waiting[85]``
compact derivative       0.400 to 8.762 ns      0.414 ns          ``u_merge.u_root.winner_seq[0]``
125 MHz grade (fast-1)   0.513 to 9.452 ns      0.409 ns          ``g_pair[1].u_pair.look_coarse[2]``
low-power level (lp-3)   0.374 to 9.739 ns      0.411 ns          ``g_tagger[5].u_tagger.last_time[32]``
======================== ====================== ================= ==================================

The latest arrival is longer than one core period in every database, so ``scan_en`` may change only
with the 40 ns shift clock. The shift constraints give it 10 ns after the clock edge at the port, and
the latest arrival then leaves more than 18 ns to the next edge. From release 1.4 the network also
reaches the 90 spare clock gates (their enable and test enable) and the 180 spare flops of the two
levels with spares:

======================== ====================== ================= ==================================
Database                 Latency from the port  Worst slew        at
======================== ====================== ================= ==================================
compact derivative with  0.493 to 11.173 ns     0.422 ns          ``g_queue[7].u_queue.g_entry[0].stored[22]``
spares (spares-3)
its change               0.493 to 11.170 ns     0.422 ns          the same pin
(metal-eco-compact-1)
low-power level with     0.354 to 8.592 ns      0.415 ns          ``g_queue[4].u_queue.g_entry[6].stored[22]``
spares (spares-3)
its change               0.354 to 8.619 ns      0.415 ns          the same pin
(metal-eco-lp-1)
single-port lookup       0.069 to 6.531 ns      0.409 ns          ``g_tagger[7].u_tagger.last_time[27]``
derivative (sp-5)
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
func slow      setup  1.690 ns at ``tag_ready``      1.606 ns at ``tag_ready``
func typical   hold   0.267 ns at ``reg_req``        0.271 ns at ``reg_req``
func fast      hold   0.158 ns at ``reg_req``        0.161 ns at ``reg_req``
shift slow     setup  22.983 ns at ``core_rst_n``    22.709 ns at ``core_rst_n``
shift typical  hold   0.255 ns at ``reg_rst_n``      0.259 ns at ``reg_rst_n``
shift fast     hold   0.152 ns at ``reg_rst_n``      0.155 ns at ``reg_rst_n``
============== ====== ============================== ==============================

The scan ports of the shift models, setup on the slow model and hold on the fast one:

================= ========== ============= ============ =========== ==========
Port              Clock      Frozen setup  Frozen hold  ECO setup   ECO hold
================= ========== ============= ============ =========== ==========
``scan_in[*]``    core_clk   27.861 ns     0.205 ns     27.767 ns   0.211 ns
``scan_out[7:1]`` core_clk   27.686 ns     0.383 ns     27.556 ns   0.397 ns
``scan_out[0]``   reg_clk    27.946 ns     0.352 ns     27.893 ns   0.369 ns
================= ========== ============= ============ =========== ==========

The block's own timing of its ports on the slow parasitics, with its input drivers and derates, is in ``views.rpt``. In the func mode it left 1.581 ns from the inputs and 2.541 ns at ``tag_time[34]`` on the frozen block, and 1.493 ns and 2.460 ns on the ECO database.

``make check-views-bad`` runs the read-back of the func slow model on three bad copies that ``tests/cases/liberty_faults.tcl`` makes from the views (``VIEWS_OUT``, the frozen block's by default). Every arc to ``tag_valid`` is 10 ns slower in the first, ``tag_ready`` is left out of the cell in the second, and the third has no model file. The target passes only if the read-back fails on each. On the frozen views it failed with a setup slack of -6.870 ns at ``tag_valid``, with ``tag_ready`` missing from the model and with no model file, and on the ECO views of eco-1 (``VIEWS_OUT=build/eco/views``) the first slack was -6.901 ns.

The models are checked against the block's own budgets only. The block has not yet been timed inside a chip top.

Compact derivative
------------------

The compact derivative is built into ``build/schist_ttm_compact`` by ``make compact-gds`` and its views
by ``make compact-views`` into ``build/schist_ttm_compact/views/``, with the same files and read-back as
the other two. The files are named ``schist_ttm_compact*``, and the LEF macro and the Liberty cell are
``schist_ttm``, as in the other databases, so the chip's netlist is unchanged. Every corner is
extracted with the update's rules of its RC corner, the same files as the ECO database's. The figures
below come from the layout of commit 17c0043 (runs/compact-route-1.rst).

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
``core_clk``, compact           1.684    1.048    0.684
``reg_clk``, compact            0.366    0.233    0.160
=============================== ======== ======== ========

The read-back of the derivative's models, from ``views_check.rpt``:

============== ====== ==============================
Model          Check  Compact derivative
============== ====== ==============================
func slow      setup  1.315 ns at ``epoch``
func typical   hold   0.204 ns at ``tag_time[38]``
func fast      hold   0.117 ns at ``tag_time[38]``
shift slow     setup  23.762 ns at ``core_rst_n``
shift typical  hold   0.204 ns at ``tag_time[38]``
shift fast     hold   0.117 ns at ``tag_time[38]``
============== ====== ==============================

In the shift models the scan inputs leave 28.125 ns of setup and 0.188 ns of hold at the fast corner,
and the scan outputs 27.508 ns and 0.285 ns. The block's own timing of its func ports on the slow
parasitics left 1.166 ns from the inputs and 3.157 ns at ``tag_valid`` (``views.rpt``).
``make compact-check-views-bad`` failed on all three bad models, with a setup slack of -6.868 ns at
``tag_valid`` on the first.


125 MHz grade
-------------

The 125 MHz grade is the compact derivative's design in the same slot, closed at a core clock of
8.0 ns for the chip's faster grade (specification, section Speed grade at 125 MHz). It is built into
``build/schist_ttm_fast`` by ``make fast-gds`` and its views by ``make fast-views`` into
``build/schist_ttm_fast/views/``, with the same files and read-back as the compact derivative. The
files are named ``schist_ttm_fast*``, and the LEF macro and the Liberty cell are ``schist_ttm``. The
figures below come from the layout of run fast-1 (runs/fast-1.rst).

The database is signed off at 8.0 ns under the grade's limits (run signoff-fast-1). Its timing
models hold the grade's constraints: ``core_clk`` at 8.0 ns, with the port budgets in ns as at
117.5 MHz (3.4 ns into the TDC channels and ``epoch``, 4.25 ns out of the tag bus and into
``tag_ready``) and the crossing into ``core_clk`` bounded at 8.0 ns.

Whether the same database also serves 117.5 MHz was tried by run fast-at-compact-1 (``make
fast-at-compact-signoff``), the compact derivative's configuration, limits, constraints at 8.51 ns and
bench runs applied to the grade's files. Every check of the design passed (29), with setup at
+1.563 ns, hold at +0.124 ns, the merge rate at 117.51 M tags/s and power at 34.46 mW. The run still
ended in SIGNOFF FAIL, because its copied configuration has no recorded row for the record check to
compare against. The grade's database is therefore not signed off for 117.5 MHz, and the next
revision's 117.5 MHz parts take the compact derivative's.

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
``core_clk``, 125 MHz grade     1.478    0.928    0.615
``reg_clk``, 125 MHz grade      0.379    0.240    0.165
=============================== ======== ======== ========

The read-back of the grade's models, from ``views_check.rpt``:

============== ====== ==============================
Model          Check  125 MHz grade
============== ====== ==============================
func slow      setup  1.329 ns at ``epoch``
func typical   hold   0.227 ns at ``tag_time[45]``
func fast      hold   0.129 ns at ``tag_time[45]``
shift slow     setup  23.632 ns at ``core_rst_n``
shift typical  hold   0.227 ns at ``tag_time[45]``
shift fast     hold   0.129 ns at ``tag_time[45]``
============== ====== ==============================

In the shift models the scan inputs leave 28.197 ns of setup and 0.210 ns of hold at the fast corner,
and the scan outputs 27.718 ns and 0.312 ns. The block's own timing of its func ports on the slow
parasitics left 1.175 ns from the inputs and 2.549 ns at ``tag_valid`` (``views.rpt``).
``make fast-check-views-bad`` failed on all three bad models, with a setup slack of -7.434 ns at
``tag_valid`` on the first.

Low-power level
---------------

The low-power level is the 125 MHz grade with 89 more clock gates (specification, section Low-power
level). Its RTL is the frozen RTL with the patch ``lp/clock_gating.patch`` on a copy, and every output
equals the frozen RTL's in every cycle, so the chip sees the same block at its ports. It is built into
``build/schist_ttm_lp`` by ``make lp-gds`` and its views by ``make lp-views`` into
``build/schist_ttm_lp/views/``, with the same files and read-back as the grade. The files are named
``schist_ttm_lp*``, and the LEF macro and the Liberty cell are ``schist_ttm``. The figures below come
from the layout of run lp-3 (runs/lp-1.rst).

The next revision takes the databases as follows: its 117.5 MHz parts the compact derivative, and its
125 MHz parts the low-power level, which replaces the grade's database in the same place. The level is
signed off at 8.0 ns under the grade's limits and its power goal of 25.5 mW (run signoff-lp-2), and not
at 8.51 ns. At the workload, typical corner, it draws 19.02 mW (signoff-lp-2) against the grade's 36.64 mW, and its
static IR drop is 0.13% on ``VDD`` and on ``VSS`` with the block fed at both ends of every TopMetal1 strap, as for the grade.

The outline, pin edges, order, layers and positions, the supply straps and the supply sources are the
grade's: the pin files of the two databases are identical but for their names. The ranges and units of
the grade apply unchanged (``tag_time`` least bit 1.953 ps, offsets over 17 cycles, 136 ns).

Clock gates hold 2,536 more flops than in the grade, so more of the tree sits below gates and the mean
clock arrival at the registers is later. The port budgets count from that mean arrival, as in every
database, and the timing models include the tree:

=============================== ======== ======== ========
Mean arrival ns                 slow     typical  fast
=============================== ======== ======== ========
``core_clk``, low-power level   1.655    1.040    0.695
``reg_clk``, low-power level    0.433    0.272    0.181
=============================== ======== ======== ========

The read-back of the level's models, from ``views_check.rpt``:

============== ====== ==============================
Model          Check  Low-power level
============== ====== ==============================
func slow      setup  1.293 ns at ``tag_ready``
func typical   hold   0.201 ns at ``tag_time[3]``
func fast      hold   0.122 ns at ``tag_time[3]``
shift slow     setup  22.856 ns at ``core_rst_n``
shift typical  hold   0.201 ns at ``tag_time[3]``
shift fast     hold   0.122 ns at ``tag_time[3]``
============== ====== ==============================

In the shift models the scan inputs leave 28.064 ns of setup and 0.181 ns of hold at the fast corner,
and the scan outputs 27.511 ns and 0.306 ns. The block's own timing of its func ports on the slow
parasitics left 1.166 ns from the inputs and 2.417 ns at ``tag_valid`` (``views.rpt``).
``make lp-check-views-bad`` failed on all three bad models, with a setup slack of -7.524 ns at
``tag_valid`` on the first.

The scan-enable network now reaches the 281 clock gates and the 10,471 flops. Its latency and slew
are in the table of section Resets and test pins.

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
folders, with the same files, names and read-back as their levels' views. The spare gates put more of the
tree below gates, so the low-power level's mean clock arrival, from which the port budgets count, is
later than in 1.3 (1.897 ns against 1.655 ns at the slow corner), and the timing models include it.
The read-back of the changed databases' models, from ``views_check.rpt``:

=============================== ======================== ========================
Figure                          Compact with the change  Low-power with the change
=============================== ======================== ========================
``core_clk`` mean arrival, slow 1.632 ns                 1.897 ns
typical                         1.020 ns                 1.171 ns
fast                            0.667 ns                 0.760 ns
``reg_clk`` mean arrival, slow  0.387 ns                 0.439 ns
func slow, setup                1.369 ns at ``epoch``    1.140 ns at ``tag_ready``
func fast, hold                 0.131 ns at              0.138 ns at
                                ``tdc_valid[7]``         ``tag_time[12]``
shift slow, setup               23.090 ns at             22.894 ns at
                                ``core_rst_n``           ``core_rst_n``
=============================== ======================== ========================

The changed databases' outline, pins, pin order, supplies and every cell are those of their level,
which their sign-off's frozen check holds, so the base masks are the level's. The change took 43 spares and 16 or 19 spare buffers in each, and
left 169 of the 180 spare flops free, in 88 and 87 of the 90 groups (runs/metal-eco-1.rst).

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

The read-back of the level's models, from ``views_check.rpt``:

=============================== ========================
Figure                          Single-port derivative
=============================== ========================
``core_clk`` mean arrival, slow 1.428 ns
typical                         0.895 ns
fast                            0.590 ns
``reg_clk`` mean arrival, slow  0.341 ns
func slow, setup                1.491 ns at ``tag_ready``
func fast, hold                 0.129 ns at
                                ``tdc_code[57]``
shift slow, setup               24.023 ns at
                                ``core_rst_n``
=============================== ========================

The level carries 96 spare groups of the mix above: the compact derivative's grid and a line of
groups in the rows beside each lookup macro, named and tied as above, so a metal-only change is taken
on it the same way.


Sign-off figures
----------------

The three databases that the next revision's parts take were measured against the specification's
targets as below, each figure with the run and commit that gave it. The figures of the compact
derivative and the low-power level with spares, on which the changes were made, are in
runs/spares-1.rst, with the 125 MHz grade beside them in runs/release-5.rst, and those of releases 1.1
to 1.3 in their release records.

The compact derivative with ``STATUS.TAGS_LOST`` (``schist_ttm_compact_eco``), taken by the 117.5 MHz
parts:

============================================ ============================ ================================================================
Target                                       Limit                        Measured
============================================ ============================ ================================================================
Core clock setup, slow corner, 5% OCV        8.51 ns met                  +1.004 ns func, +4.114 ns shift (signoff-compact-eco-2, c4c062d)
Hold at every corner, both modes             met                          +0.114 ns, fast corner (signoff-compact-eco-2, c4c062d)
Uncertainty, port budgets, drivers and loads as specified                 pass (signoff-compact-eco-2, c4c062d)
Skew at port registers, slow corner          0.5 ns func, 1.2 ns shift    0.077 ns func, 0.078 ns shift (signoff-compact-eco-2, c4c062d)
Register clock skew, slow corner                                          0.216 ns (``make compact-eco-checks``, c4c062d)
Starting utilization                         53%                          70.19% at the floorplan, 70.83% placed without spares and 72.22%
                                                                          with them (spares-3), the outline being the slot
Utilization, routed                                                       76.77% without spares (``make compact-eco-checks``), 78.16% with
                                                                          them (signoff-compact-eco-2, c4c062d)
Outline                                      2:1, die at most 2,420,000   2200.00 x 1100.00 um, die at most 2,420,000 um2 met
                                             um2 (next revision)          (signoff-compact-eco-2, c4c062d)
Base layers under a metal-only change        unchanged                    base layers, pins, pin order and outline unchanged, 0 cells
                                                                          added, 0 moved, 195 nets routed again (signoff-compact-eco-2,
                                                                          c4c062d)
Static IR drop                               3% per rail                  0.20% VDD, 0.19% VSS (signoff-compact-eco-2, c4c062d)
Hold buffers                                 under 8% of cell area        2.01% (``make compact-eco-checks``, c4c062d)
DRC and LVS                                  clean                        0 markers, LVS clean (signoff-compact-eco-2, c4c062d)
Withdrawn cells                              none in the ECO and all      none (signoff-compact-eco-2 and ``make compact-eco-checks``,
                                             later databases              c4c062d)
Sustained hit rate                           100 M hits/s                 109.78 M tags/s (signoff-compact-eco-2, c4c062d)
Merge rate                                   117.5 M tags/s               117.51 M tags/s (signoff-compact-eco-2, c4c062d)
``STATUS.TAGS_LOST``                         set within 4 cycles of a     twelve runs with the three ``+lost`` phases pass
                                             counted drop, write 1 to     (signoff-compact-eco-2, c4c062d)
                                             clear
Coverage                                     90% lines and branches       100%, 99.4% (signoff-compact-eco-2, c4c062d)
Mutants caught                               26 of 30, 14 of 20           28 of 30, 18 of 20 (signoff-compact-eco-2, c4c062d)
Cells                                        48,000 planned, at most      50,334 synthesized, 47,692 without buffers and ties, 2,070 spare
                                             72,000                       cells apart (signoff-compact-eco-2, c4c062d)
Power, workload, typical corner              none                         35.23 mW (signoff-compact-eco-2, c4c062d)
============================================ ============================ ================================================================

The low-power level with the change (``schist_ttm_lp_eco``), taken by the 125 MHz parts and signed off
at 8.0 ns:

============================================ ============================ ================================================================
Target                                       Limit                        Measured
============================================ ============================ ================================================================
Core clock setup, slow corner, 5% OCV        8.0 ns met                   +0.706 ns func at 8.0 ns, +3.733 ns shift (signoff-lp-eco-2,
                                                                          c4c062d)
Hold at every corner, both modes             met                          +0.110 ns, fast corner (signoff-lp-eco-2, c4c062d)
Uncertainty, port budgets, drivers and loads as specified                 pass (signoff-lp-eco-2, c4c062d)
Skew at port registers, slow corner          0.5 ns func, 1.2 ns shift    0.117 ns func, 0.127 ns shift (signoff-lp-eco-2, c4c062d)
Register clock skew, slow corner                                          0.293 ns (``make lp-eco-checks``, c4c062d)
Starting utilization                         53%                          69.47% at the floorplan, 70.11% placed without spares and 71.50%
                                                                          with them (spares-3), the outline being the slot
Utilization, routed                                                       76.49% without spares (``make lp-eco-checks``), 77.88% with them
                                                                          (signoff-lp-eco-2, c4c062d)
Outline                                      2:1, die at most 2,420,000   2200.00 x 1100.00 um, die at most 2,420,000 um2 met
                                             um2 (next revision)          (signoff-lp-eco-2, c4c062d)
Base layers under a metal-only change        unchanged                    base layers, pins, pin order and outline unchanged, 0 cells
                                                                          added, 0 moved, 196 nets routed again (signoff-lp-eco-2,
                                                                          c4c062d)
Static IR drop                               3% per rail                  0.14% VDD, 0.13% VSS (signoff-lp-eco-2, c4c062d)
Hold buffers                                 under 8% of cell area        1.95% (``make lp-eco-checks``, c4c062d)
DRC and LVS                                  clean                        0 markers, LVS clean (signoff-lp-eco-2, c4c062d)
Withdrawn cells                              none in the ECO and all      none (signoff-lp-eco-2 and ``make lp-eco-checks``, c4c062d)
                                             later databases
Sustained hit rate                           100 M hits/s                 116.78 M tags/s at 8.0 ns (signoff-lp-eco-2, c4c062d)
Merge rate                                   125 M tags/s at 8.0 ns       125.00 M tags/s (signoff-lp-eco-2, c4c062d)
``STATUS.TAGS_LOST``                         set within 4 cycles of a     twelve runs with the three ``+lost`` phases pass
                                             counted drop, write 1 to     (signoff-lp-eco-2, c4c062d), lockstep with the frozen RTL and
                                             clear                        the change, 0 mismatches in 16,644,845 comparisons (``make
                                                                          lp-eco-checks``, c4c062d)
Coverage                                     90% lines and branches       100%, 99.3% (signoff-lp-eco-2, c4c062d)
Mutants caught                               26 of 30, 14 of 20           27 of 30, 18 of 20 (signoff-lp-eco-2, c4c062d), mutant 29
                                                                          surviving only at 8.0 ns (design review LP-4)
Cells                                        48,000 planned, at most      48,005 synthesized, 45,771 without buffers and ties, 2,070 spare
                                             72,000                       cells apart (signoff-lp-eco-2, c4c062d)
Power, workload, typical corner              25.5 mW                      19.63 mW at 8.0 ns (signoff-lp-eco-2, c4c062d), 19.50 mW before
                                                                          the change (signoff-lp-3, 2e1a349)
============================================ ============================ ================================================================

The single-port lookup derivative (``schist_ttm_sp``), taken by the cost-reduced 117.5 MHz parts, in
release 1.5.1:

============================================ ============================ ================================================================
Target                                       Limit                        Measured
============================================ ============================ ================================================================
Core clock setup, slow corner, 5% OCV        8.51 ns met                  +1.060 ns func, +5.092 ns shift (signoff-sp-3, 4e47e04)
Hold at every corner, both modes             met                          +0.102 ns, fast corner (signoff-sp-3, 4e47e04)
Uncertainty, port budgets, drivers and loads as specified                 pass (signoff-sp-3, 4e47e04)
Skew at port registers, slow corner          0.5 ns func, 1.2 ns shift    0.087 ns func, 0.122 ns shift (signoff-sp-3, 4e47e04)
Register clock skew, slow corner                                          0.223 ns (``make sp-checks``, e204763)
Starting utilization                         53%                          70.18% at the floorplan, 70.90% placed without spares and 72.54%
                                                                          with them (sp-5), the outline being 2,200,000 um2
Utilization, routed                                                       76.46% without spares (``make sp-checks``), 78.10% with them
                                                                          (signoff-sp-3, 4e47e04)
Outline                                      2:1, die at most 2,200,000   2097.60 x 1048.80 um, die at most 2,200,000 um2 met with
                                             um2 (cost-reduced parts)     2,199,963 um2 (signoff-sp-3, 4e47e04)
Static IR drop                               3% per rail                  0.23% VDD, 0.24% VSS (signoff-sp-3, 4e47e04)
Hold buffers                                 under 8% of cell area        1.08% (``make sp-checks``, e204763)
DRC and LVS                                  clean                        0 markers, LVS clean (signoff-sp-3, 4e47e04)
Withdrawn cells                              none in the ECO and all      none (signoff-sp-3, 4e47e04, and ``make sp-checks``, e204763)
                                             later databases
Sustained hit rate                           100 M hits/s                 109.78 M tags/s (signoff-sp-3, 4e47e04)
Merge rate                                   117.5 M tags/s               117.51 M tags/s (signoff-sp-3, 4e47e04)
``STATUS.TAGS_LOST``                         set within 4 cycles of a     in the RTL, twelve runs with the three ``+lost`` and the three
                                             counted drop, write 1 to     ``+sp`` phases pass (signoff-sp-3, 4e47e04), the shared port
                                             clear                        proved by k-induction (``make sp-port-check``) and in lockstep
                                                                          with the frozen RTL and the change up to the first port wait, 0
                                                                          mismatches in 245,417 cycles (``make sp-checks``, e204763)
Coverage                                     90% lines and branches       99.1%, 97.3% (signoff-sp-3, 4e47e04)
Mutants caught                               26 of 30, 14 of 20           28 of 30, 18 of 20 (signoff-sp-3, 4e47e04), mutant 92, a bound
                                                                          that fires early in pair 0, caught
Cells                                        48,000 planned, at most      51,602 synthesized, 49,151 without buffers and ties, 2,208 spare
                                             72,000                       cells apart (signoff-sp-3, 4e47e04)
Power, workload, typical corner              none                         35.57 mW (signoff-sp-3, 4e47e04)
============================================ ============================ ================================================================

These figures come from the layout of release 1.5 (final DEF ``c7a121cf``), signed off again on the
testbench whose bound phase forces the bound in every pair (runs/sp-2.rst). The figures of ``make
sp-checks`` are those of that layout at e204763.

Open points
-----------

None of the points below is measured by a sign-off check.

* The static IR drop assumes that the chip feeds every TopMetal1 strap at both ends, where the strap
  meets the core ring (section Supplies).
* The kit's density rules were not run, and the block has no metal fill. Fill is left to the chip.
* Four mutants survive the testbench in the sign-off draw of the 8.51 ns levels, and none can be
  reached within the interface rules. They are a stale-tag compare in the tree stuck at 0 (numbers 5
  and 90), and a tagger's ``tag_valid`` and the tree's ``stale_present`` without reset (24 and 106),
  which load 0 at the first edge of a reset (runs/mutants-1.rst). The same four survive the low-power
  level's draw as 5, 90, 28 and 106.
* The bench runs at 8.0 ns of the grade and of its low-power level do not exercise the calibration
  run's race of a window's abandon against its timeout, because the locked testbench places the disable
  write in ``reg_clk`` periods. The mutant of the timeout condition survives there (25 in the grade's
  draw, 29 in the level's). The 8.51 ns runs catch it, which are those of the other configurations on
  the frozen RTL, and ``make lp-bench-851`` and ``make lp-eco-bench-851`` on the level's copies. The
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
* The 125 MHz grade and its low-power level are signed off at 8.0 ns only, so the 117.5 MHz parts of
  the next revision take the compact derivative (section 125 MHz grade).
* The compact derivative and the later databases start at about 70% utilization, not the 53% that set
  the outline of 1.0 at RTL freeze, because their outline is the chip's slot (design review, CD-1).
* The single-port derivative's lockstep comparison stops at the first cycle in which a sweep write or
  a register access waits for a lookup, or a ``LOOKUP`` access starts. It compares 245,417 cycles of
  the twelve runs, 1,420 of them in the calibration run (checks/README.rst). Beyond that point the
  bench, the proof and equivalence with the level's RTL stand in.
* The bench's check of repeated lookups uses the linear fine time. That a repeat takes the right table
  word is shown by the proof (``lookup_word``) and the lockstep comparison, not by the bench.
* Where the TDC breaks the dead-time rule with hits in consecutive cycles, a table access of the
  single-port derivative can take up to 16,519 ``core_clk`` cycles (140.6 us), and forced port cycles
  can add queue drops on either channel of a pair (section Single-port lookup derivative, and the
  interface description, section Single-port lookup derivative).
* The single-port derivative's global route left 6 tracks over on 2 cells in the merge logic beside
  lookup macro 3, which the detailed router cleared with 0 violations (runs/sp-1.rst).
