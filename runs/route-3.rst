Slew limit for the kit update
=============================

Route-2 met setup at sign-off by 0.645 ns and hold by 0.041 ns. Its worst setup paths ran from the
register file to the lookup SRAMs' port B (``u_registers.write_q`` to ``B_REN`` of pair 2). On them,
``sg13g2_buf_1`` fanout buffers drive 155 fF and 134 fF with slews of 0.98 and 0.85 ns, which the
cells' own limits allow. The final stage timed the same layout with 1.2544 times the extracted
capacitance at the slow corner (sign-off's 1.12 times the 12 % of the kit update) and read +0.15 ns,
a loss of 0.52 ns. That leaves less than the 0.3 ns that the kit update is planned to take.

The flow now sets a slew limit of 0.75 ns on all data pins (``max_data_transition``), so that the
repairs size or split such nets, and the hold margin rose from 0.1 to 0.15 ns because sign-off read the
fast-corner hold of the TDC inputs 60 ps lower than the flow.

======================================== ============ ============
Figure                                   route-2      route-3
======================================== ============ ============
Setup, sign-off, slow corner             +0.645 ns    +1.122 ns
Setup, flow, extracted, slow corner      +0.675 ns    +1.111 ns
Setup, flow, 1.2544 times capacitance    +0.152 ns    +0.701 ns
Hold, sign-off, fast corner              +0.041 ns    +0.121 ns
Register clock skew, sign-off            265 ps       197 ps
Port register skew, sign-off             151 ps       78 ps
Clock pin slew, typical corner           65 ps        60 ps
Hold cells added after the tree          804 um2      7,691 um2
Cell area                                1,106,367    1,137,084
Utilization                              55.9 %       56.9 %
======================================== ============ ============

The flow's extracted timing agrees with sign-off within 30 ps for setup and 4 ps for hold on
route-3.

``make signoff`` then rebuilt the same layout from the sources, bit for bit in its figures, and ran
the whole sign-off in 62 minutes. Every check passed (29), with DRC on the main and extra rules clean
and LVS clean. IR drop was 0.23 % on VDD and 0.22 % on VSS, fed at both ends of each TopMetal1 strap,
and power 33.7 mW. The run still ends in SIGNOFF FAIL on ``record`` alone, because
``runs/signoff.csv`` has no row until a run with ``--record`` is committed. Density was not checked.
