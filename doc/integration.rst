Schist-TTM integration
======================

Schist-TTM is delivered to the chip as a flat hard block with eight two-port SRAMs inside. The TDC front end abuts its north edge and the sifting block takes the tag stream from the same edge, further east. The register port, the resets and the test pins enter from the west. The chip connects the block's supplies on TopMetal1 and keeps TopMetal2 over the block for its own routing.

The figures below come from run route-3, the layout from which the views are written. Its sign-off figures, and the items that keep it from being signed off, are listed in the README.

Views
-----

``make views`` writes every view from the final database into ``build/schist_ttm/views/``. It takes under a minute once the final database and GDS exist.

============================== ======================================================================
File                           Content
============================== ======================================================================
``schist_ttm.gds``             layout, with the kit's cells and SRAMs merged in
``schist_ttm.lef``             abstract: outline, signal and supply pins, obstructions, antenna data
``schist_ttm.v``               netlist of every cell, fill included, with supply connections (LVS)
``schist_ttm_logic.v``         netlist without fill cells and supply connections (simulation, timing)
``schist_ttm_slow.spef``       extracted parasitics, capacitance times 1.12
``schist_ttm_typical.spef``    extracted parasitics, nominal
``schist_ttm_fast.spef``       extracted parasitics, capacitance times 0.88
``schist_ttm_slow.lib``        timing model, slow corner
``schist_ttm_typical.lib``     timing model, typical corner
``schist_ttm_fast.lib``        timing model, fast corner
``schist_ttm.sdc``             func mode as timed on the layout, with propagated clocks
``constraints/``               both mode constraints as written, and the model constraints
``schist_ttm.pins``            pin order: each signal pin with its edge, layer and position
``views.rpt``                  outline, pin counts and port slack of the block on its own parasitics
``views_check.rpt``            read-back of the LEF and the three Liberty files
============================== ======================================================================

The target reads the LEF back with the kit's LEFs and fails unless every signal pin lies on the north or west edge, the supply pins are on TopMetal1 alone, Metal1 to TopMetal1 are blocked over the whole outline and nothing is on TopMetal2. It then reads the three Liberty files with OpenSTA and times a wrapper around the slow model against the port budgets.

Outline and pins
----------------

The outline is 2525.04 x 1262.52 um with its origin at the south-west corner. Signal pins are 0.2 um wide and 1 um deep, 128 on the north edge on Metal4 at a pitch of 3.84 um and 100 on the west edge on Metal3 at a pitch of 3.78 um. The north edge holds, from west to east, TDC channels 0 to 3, ``core_clk`` and ``epoch``, channels 4 to 7 and the tag bus. The west edge holds the register port, the resets and the test pins. The exact positions are in ``schist_ttm.pins``, which is written from the database, with north pins listed by x and west pins by y.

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

The port budgets of the block constraints count from the mean arrival of the clock at the block's registers, not from the clock pin. The timing views start their arcs at the clock pin and include the tree, so a chip timed with them needs no correction. A chip that balances its own clock tree against the block takes the mean arrival below as the block's insertion delay.

============================ ======== ======== ========
Corner                       slow     typical  fast
============================ ======== ======== ========
mean ``core_clk`` arrival ns 1.353    0.850    0.565
============================ ======== ======== ========

These are measured with the ideal input transition of the timing views. With the block constraints' input driver on ``core_clk`` the slow figure is 1.493 ns.

The slow view gives these figures for the two ports that bound the TDC and tag interfaces, at a load of 15 fF on ``tag_valid``:

======================================= ========== ===========================================
Arc in ``schist_ttm_slow.lib``          Value      Against the budget
======================================= ========== ===========================================
``core_clk`` to ``tag_valid``           2.127 ns   0.774 ns after the mean arrival, 4.01 ns allowed
setup of ``tdc_valid[6]`` (worst bit)   1.265 ns   2.24 ns left after 3.4 ns from the mean arrival
======================================= ========== ===========================================

The block's own timing of the same paths on its slow parasitics, with its input drivers and 5% derates, left 3.090 ns at ``tag_valid`` and 2.065 ns from ``tdc_valid`` (``views.rpt``).

Resets and test pins
--------------------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and released through the two-flop synchronizer of its own clock, and its minimum length is given in the interface description. In operation ``test_mode`` and ``scan_en`` must be held at 0. The chip's test controller drives both to 1 for scan shift, with ``core_clk`` and ``reg_clk`` in phase at 40 ns.

Every flop is a muxed-D scan flop in one of eight chains from ``scan_in[k]`` to ``scan_out[k]``.

===== ===== ==================================================================
Chain Flops Content
===== ===== ==================================================================
0     1309  1238 ``core_clk`` flops, a lockup latch, 71 ``reg_clk`` flops
1-6   1309  ``core_clk`` flops
7     1308  ``core_clk`` flops
===== ===== ==================================================================

``scan_out[0]`` leaves from a ``reg_clk`` flop, and the other outputs from ``core_clk`` flops.

Timing views
------------

Each Liberty file is written in a session of its own with one corner loaded, because a session with several corners gives the fast view the slow clock-to-output. The constraints are the func mode without the ``set_driving_cell`` lines (``constraints/schist_ttm_model.sdc``), so no input driver is counted into the arcs. Clocks are propagated, and the arcs from ``core_clk`` include the block's clock tree.

======= ==================== ==================== ==================
View    Cells                SRAMs                Wire capacitance
======= ==================== ==================== ==================
slow    1.08 V, 125 C        1.08 V, 125 C        1.12 times nominal
typical 1.2 V, 25 C          1.2 V, 25 C          nominal
fast    1.32 V, -40 C        1.32 V, -55 C        0.88 times nominal
======= ==================== ==================== ==================

Note the following when the views are used:

* The arcs carry no on-chip variation derate. The chip applies its own derate to the block as to any cell.
* The models leave out the path exceptions that end on a clock (``-to``), which are the bounds of the crossings between ``reg_clk`` and ``core_clk`` inside the block. The arcs at the ports do not use them.
* There is no timing view of the shift mode. Scan shift is timed flat, with the netlist and SPEF files and ``constraints/schist_ttm_shift.sdc``.
* ``schist_ttm.sdc`` and the copies of the mode constraints name register clock pins inside the block as the reference of the port budgets, so they serve flat timing only. The copies source the SDC helper of the sign-off command for ``at_mean_arrival``, and the written file has it resolved.
* The fast SRAM views are characterized at -55 C, against -40 C for the cells.
* The Liberty files are read back and checked against the budgets above, but the block has not yet been timed inside a chip top.
