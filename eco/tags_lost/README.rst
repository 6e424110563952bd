STATUS.TAGS_LOST
================

The change adds bit 1 of ``STATUS``, ``TAGS_LOST``, to the next revision's two databases as a
metal-only ECO on their spare cells. Its behaviour at the register port is given in the interface
(Registers, Requests that meet), and its registers, placement and budgets in the specification
(section Spare cells and a metal-only change).

============================ =====================================================================
File                         Content
============================ =====================================================================
``rtl.patch``                the RTL change, applied by make to a copy of the frozen RTL
                             (``schist_ttm_compact_eco``) and of the low-power copy
                             (``schist_ttm_lp_eco``)
``testbench.patch``          the testbench change, applied to a copy of the locked testbench that
                             both ECO configurations run: the bit in the reference model and
                             three phases on it, appended to a run by ``+lost=drops``,
                             ``+lost=clear`` or ``+lost=reset``, and a drain phase,
                             ``+drain=flight``, in which an older hit is the last in flight at a
                             drain's pulse while a younger tag waits in another queue
``change.tcl``               the change as spare cells and rewired pins, read by
                             ``flow/lib/metal_eco.tcl``
============================ =====================================================================

The patch holds exactly the eleven registers that the ECO builds from spare flops, with their
names in the RTL:

================================== ============= ============================================================
Register                           Module        Next value
================================== ============= ============================================================
``stall_lost_q[3:0]``              capture       bit p: ``dropped_hits[2p] | dropped_hits[2p+1]``
``queue_lost_q``                   each pair     ``drop``
``reorder_lost_q[1:0]``            top           bit 0: ``lost`` of queues 0 to 3, bit 1: of queues 4 to 7
``tags_lost_q``                    registers     ``(|lost_sources) || (tags_lost_q && !status_clear)``
================================== ============= ============================================================

``lost_sources`` is ``{reorder_lost_q, queue_lost, stall_lost}``, pairs 3 to 0 in bits 7 to 4.
The patch applies to the low-power copy with offsets and without fuzz, and the two patches give
the same files in either order.

The ECO takes each strobe from the enable of its drop counter's clock gate, which is the strobe
or the reset, so a first-level register differs from the RTL's only while its own reset holds it
at 0. The spares taken, the clock-gate enables moved and the nets routed again are listed in
``build/LEVEL_eco/reports/metal_eco_changes.txt`` and in the run records.
