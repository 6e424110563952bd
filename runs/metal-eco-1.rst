STATUS.TAGS_LOST as a metal-only ECO: runs and sign-off
=======================================================

The change (specification, section Spare cells and a metal-only change) was taken by
``flow/lib/metal_eco.tcl`` from ``eco/tags_lost/change.tcl`` on the routed databases with spares. Two
trials on the compact derivative of run spares-2 shaped the script, and the runs on spares-3,
metal-eco-compact-1 and metal-eco-lp-1, are the databases that were signed off.

Trial 1
-------

The change as first written took 41 spares and routed 144 nets with no router or antenna violation,
and no cell moved. The flow's extraction showed 37 pins over its own slew limit of 0.75 ns (sign-off's
is the library's 2.5 ns): the spare flops' outputs, which drive their chain's next flop and the new
loads at the register block, three ``address_q`` outputs that gained loads 100 to 200 um away, and
NOR3 outputs of one group driving a NAND3 of another. The worst new path, into ``reorder_lost0``, met
8.51 ns by 0.830 ns through such a NOR3 (0.765 ns of slew over 96 um):

::

    rebuffer48915/X (sg13g2_buf_4)     0.166 pF  0.228 ns slew   7.503 ns
    spare_g09_nor3/Y (sg13g2_nor3_1)   0.038 pF  0.765 ns slew   8.283 ns
    spare_g07_nand3/Y (sg13g2_nand3_1)           0.191 ns slew   8.593 ns
    spare_g07_flop1/D                  slack 0.830 ns

Trial 2
-------

Each reorder register's eight strobes were then mapped onto one group's gates (NOR3, NOR2, OR2, an
O21AI with its B1 on the group's tie-high net as a NOR2, and the NAND3) near the centre of the eight
counter gates, and the script gained a repeat step: a changed net over the slew limit at placement's
estimate gets the free spare ``buf_4`` nearest to its driver, which takes the change's loads of that
net. The trial took 43 spares and 18 buffers, left no pin over the limit, and the worst new path met
by 0.975 ns.

Runs on spares-3
----------------

``make compact-eco`` and ``make lp-eco`` from commit 2e1a349:

=================================== ================================ ================================
                                    metal-eco-compact-1              metal-eco-lp-1
=================================== ================================ ================================
spares taken by the change          43 (11 flops, 32 gates)          43 (11 flops, 32 gates)
spare buffers for slow nets         16                               19
clock-gate enables moved            9                                8
pins rewired                        1 (``read_hold_q[1]/D``)         1
nets routed again                   174                              171
router and antenna violations       0                                0
cells moved, added or removed       0                                0
setup, slow corner (flow)           +0.924 ns                        +0.694 ns
worst new path                      +0.924 ns into reorder_lost1     +0.753 ns into reorder_lost1
hold, fast corner (flow)            +0.097 ns                        +0.116 ns
least hold into a new flop          +0.296 ns                        +0.317 ns
=================================== ================================ ================================

The spares lie near their sources. The stall registers' OR gates stand 28 to 175 um from the centre of
their two counter gates, the queue registers 18 to 102 um from their counter gate, and each reorder
group within 67 um of its eight gates. The register block's decode and OR tree spread over the groups
round it, because a group holds one NOR3 and the change needs ten: up to 198 um from
``wait_count_q[0]`` in the compact derivative and up to 297 um in the low-power level. Those paths run
from registers to ``tags_lost_q``, which meets setup by 4.509 ns and 3.774 ns. The full list of instances is
written to ``build/LEVEL_eco/reports/metal_eco_changes.txt``, and the picture
``runs/layout-eco-lp.png`` shows the low-power change's nets over its placed cells: the new nets in the
west and south-west, where the counters and the register block lie, and the scan-enable and reset nets
from which pins were taken, routed again in full.

Equivalence
-----------

A first partial sign-off of the compact change (compact-eco-quick, commit 2e1a349) passed frozen,
structure and crossings and matched all 10,482 registers, the eleven spare flops among them under their
spare names, but failed equiv and rtl on ``read_hold_q[1]``. The ECO ORs the status term into that
register's data pin, while the RTL patch put the bit into the read word's multiplexer, which also
selects the table word when a table access ends. The two differ only in a state that the access
sequencing never reaches, where a table access and a register access end together. The RTL patch now
sets the bit in a statement of its own after the multiplexer (commit 7df773d), and both checks passed
(compact-eco-quick2). The first-level registers load the counter gates' enables, which are the strobe
or the reset, and equivalence proved them against the RTL's strobes.

The testbench's three new tests first stood as runs of their own, and sign-off allows twelve runs, which
the locked bench already has. They now run as phases appended to three of those runs (commit 3c790c9).
