First routed layout
===================

Run route-1 took the placed design of place-1 through design repair, the clock trees, timing repair in
both modes, global and detailed routing, fill and the GDS merge, and then through the whole sign-off.
The layout is built on the flow platform's technology and cell LEF, which sign-off reads by default,
with the kit's LEF of the two-port SRAMs. The platform's generated TopVia1 rule asks for no Metal5
enclosure, but the grid generator takes the 0.1 um of the TopVia1 layer's own enclosure rule, so the
vias onto TopMetal1 keep TV1.c.

Flow
----

=============================== =================================================================
Stage                           Result
=============================== =================================================================
Design repair after stitching   2,812 buffers, one tie cell per tied pin, 204 port buffers
Clock trees                     3,043 buffers on ``core_clk``, register latency 1.33 to 1.52 ns
Timing repair                   setup +1.50 ns, hold +0.10 ns (fast), 1,361 um2 of hold cells
Global route                    no overflow, one antenna diode
Detailed route                  0 violations after 20 s, no antenna violation
Cell area                       1,111,587 um2, utilization 56.1 %
=============================== =================================================================

Sign-off
--------

The whole run took 66 minutes and ended in SIGNOFF FAIL with 24 checks passed. Lock, design, bench,
structure, placement, grid, antenna, crossings, macros, parasitics, equivalence, gate simulation,
clocks, constraints, routing, power (35.1 mW), IR drop (0.24 % on each rail), LVS and DRC (main and
extra rules, density not checked) passed. Coverage, mutants and the merge-rate goal (115.73 M tags/s
against 117.5) failed on the testbench and the RTL, and record failed because ``runs/signoff.csv``
has no row yet. The layout failed on these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.2311 ns (at least 0), u_registers.address_q[11]$_DFFE_PP_/Q
        to u_registers.read_hold_q[11]$_DFFE_PP_/D; 4 of 21430 endpoints miss, by 0.6895 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_pair[3].u_pair.u_lut.u_macro/B_WEN 0.923 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _038652_/X 335.3 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Diagnosis
---------

The flow timed the layout at +1.42 ns on global routes, and sign-off read -0.23 ns. The failing paths
are the register file's read multiplexer, which gathers counters from the whole die: an
``sg13g2_a22oi_1`` drives 142 fF with a 1.84 ns slew, and an ``sg13g2_nand4_1`` 46 fF with 1.03 ns.
The flow estimated wires from the LEF's layer values, while sign-off extracts with the kit's rules
and takes 1.12 times their capacitance at the slow corner. The same gap let the slew and load of the
lookup SRAM's ``B_WEN`` net through. ``buffer_ports`` passes over the scan outputs, because the case
analysis of the functional mode holds them constant, and ``scan_out[0]`` alone had no other buffer.

Fix
---

* Estimates take the platform's wire values, which it fitted to its extraction, with the capacitance
  scaled by 1.12 at the slow corner and 0.88 at the fast one. On the global routes of route-1 the
  estimate then read -0.69 ns, on the pessimistic side of sign-off.
* Timing is repaired on the global routes as well, before the changed nets are routed again.
* Every output port without a buffer gets one after ``buffer_ports``.
* The final stage times the layout on extracted parasitics scaled as sign-off scales them.

The clock tree was also rebuilt with leaf clusters of up to 100 um in place of 60 um. On the same
placement that cut the tree from 3,043 to 2,211 buffers and the spread of the register latencies
from 189 to 123 ps. Route-2 is the result.
