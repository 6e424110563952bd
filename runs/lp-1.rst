Low-power level: runs, closing ECO and sign-off
===============================================

The level (specification, section Low-power level) was built from the frozen RTL with the patch
``lp/clock_gating.patch`` on a copy and the grade's floorplan, constraints and scripts. Three runs were
judged at the global route: lp-1 overflowed in the lookup row's mouths and was not routed, lp-2 was
routed and signed off in part, and lp-3, after a synthesis fix found by sign-off's crossing check, is the
layout that was signed off (signoff-lp-2). A closing ECO stage on the routed database follows the
router in lp-2 and lp-3.

Estimate before the patch
-------------------------

The flow's power estimate (``make fast-power-estimate``) was first run on the grade's own databases and
compared with sign-off's per-instance table of signoff-fast-1, group by group (specification,
Estimates in the flow): 18.4 mW placed without a tree, 29.1 mW after the tree and 28.9 mW routed,
against sign-off's 36.64 mW. The flops read at 60% of sign-off's figure, because the two timing engines
count the clock pin's internal power differently, and every other group lies within 5%. The level is
judged with the flops scaled by 1.67 and the rest by 0.95.

Run lp-1
--------

Commit 66c499c with the patch of 8ce7ee2, which still gated the middle nodes of the tree as well. The
netlist had 48,054 cells and 281 clock gates, 89 more than the grade. At the global route setup after
repair was +0.597 ns, but 47 cells overflowed by one track, against the grade's 5, 41 of them on
Metal2 in the mouths of the lookup row west of column 3 (x = 1000 to 1058 um, y = 561 to 590 um and
y = 763 to 777 um). 33 of the 44 listed cells carried clock nets, most of them the upper nets of the new
gated trees (``clknet_0_*`` and ``clknet_2_*``), which the tree builder gives a non-default rule of
double spacing on the upper half of each tree, and four of the ``buf_16`` roots of gated trees stood in
the mouth itself. The run was not routed. The middle nodes' gating was taken out of the patch after the
design review (LR-1), since it saved nothing.

Run lp-2
--------

Commit 2aa0d37 gave only each tree's root net the rule (``clock_ndr root_only``) and every tree a
``buf_8`` root in place of a ``buf_16`` (``flow/schist_ttm_lp/setup.tcl``). The global route then
overflowed in 10 cells, one track each, and met setup by +0.412 ns after repair, and the core clock's
leaf buffers fell from the grade's 464 to 178. The router ended with no violation, and the flow's
extraction read +0.726 ns and one slew miss. Sign-off's electrical check (run lp-2-quick) found it at
a histogram macro's data input, 0.738 ns against the pin's 0.595 ns:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_pair[0].u_pair.u_hist.u_macro/B_DIN[14] 0.7379 ns (at most 0.5952)
   PASS  power        4 of 4 items passed
   figures: power_mw=19.54 period_ns=8 setup_slack_ns=0.73587 hold_slack_ns=0.10297

The closing ECO stage (``flow/lib/closing_eco.tcl``, commit 3ecc9b0) reads the routed database with its
extraction, repairs slew and capacitance with buffers alone while every routed cell keeps its size and
place, routes the changed nets again, and fills. It added 12 buffers on 24 nets, cleared the miss and
left setup at +0.550 ns. The whole sign-off of this layout (signoff-lp-1) was stopped after its
crossing check failed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
        fail reset/core_rst_n: core_rst_n reaches g_pair[0].u_pair.g_waiting[0].u_gate.u_gate.GATE, which is no flip-flop, ... and 2663 more

In the grade the reset selection ``test_mode ? core_rst_n : sync_q`` is one ``mux2`` cell. In lp-2's
netlist synthesis had merged it with the reset terms of the gate enables into ``(sync_q & core_rst_n) |
mux``, which equals the selection but carries ``core_rst_n`` past the synchronizer with ``test_mode`` at
0. Commit 9ebbb3b keeps the two selected resets whole in synthesis (``kept_nets``), and the
multiplexers came back as cells of their own.

Run lp-3
--------

Commit 9ebbb3b, 48,404 cells after synthesis. The run was first made in a trial folder while
signoff-lp-1 still read lp-2's files, and sign-off's crossing check passed on it (7 of 7). The rebuild
in ``build/schist_ttm_lp`` gave the same final DEF (SHA-256 ``f33743c0...``).

============================= =================== ===================
Figure                        fast-1 (grade)      lp-3
============================= =================== ===================
cells after synthesis         50,588              48,404
clock gates                   192                 281
utilization at the floorplan  70.24%              69.47%
utilization placed            70.85%              70.09%
setup at the tree, repaired   +0.545 ns           +0.842 ns
setup at global route         +0.832 ns           +0.548 ns
global route overflow         5                   13
wire length, global route     4,900,671 um        4,904,649 um
utilization at global route   76.67%              76.58%
============================= =================== ===================

The 13 cells were one track over, as lp-2's 10. The router ended with no violation and no antenna
violation. The closing ECO found no limit violation on the extraction, and added 11 buffers where a
slew lay within the flow's margin of its limit. The flow's extraction then read +0.909 ns of setup and
+0.105 ns of hold.

Power was judged on the flow's estimate before routing. After the tree it read 16.18 mW, which the
group-wise correction turns into 19.1 mW (flops 5.16 mW times 1.67, the rest 11.01 mW times 0.95),
against the goal of 25.5 mW. Sign-off then read 19.02 mW on the routed layout.

Sign-off
--------

Run signoff-lp-2 was ``make lp-signoff SIGNOFF_FLAGS=--record`` on lp-3's layout at commit 9ebbb3b. It
built the views, ran the whole sign-off and then ``make lp-checks``, in 65 minutes:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=19.023 period_ns=8 setup_slack_ns=0.90757 hold_slack_ns=0.11911 ...
   SIGNOFF PASS schist_ttm_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS check-scan-shift: 10471 flops in 8 chains of 1308 to 1309, 1 lockup latch, ...
   PASS check-hold-buffers: 1.61 % of standard-cell area (18570 of 1152890 um2 in 2490 inserted cells ...
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS lp-bench-851: every run passes on the copy at 8.51 ns

The goal of 25.5 mW is met by 6.5 mW: 19.02 mW is 48% below the grade. The worst setup path is now a
register read (``u_registers.address_q[8]`` to ``read_hold_q[4]``, +0.908 ns), and hold is worst inside
a reorder queue (+0.119 ns). The mutant check caught 27 of 30 and 18 of 20, with the control draw's
widened-enable mutant 103 replaced by its proof. Mutant 29, the calibration's timeout condition, is
the grade's mutant 25 and survives at 8.0 ns for the same reason (design review GR-2 and LP-4). Every
own check passed, with the floorplan check at 70.09% placed. The record check wrote the level's 16
figures to ``runs/signoff.csv``.

Before and after
----------------

Power at the workload, typical corner, by sign-off's per-instance table (a flop counts as clocked every
cycle above 2 uW, a clock buffer above 1 uW, as in the specification's table of the grade):

=================================== =================== ===================
Group                               fast-1 (grade)      lp-3
=================================== =================== ===================
flops clocked every cycle           3,858, 18.97 mW     977, 4.46 mW
flops behind mostly-off gates       6,614, 2.15 mW      9,495, 3.79 mW
clock buffers toggling every cycle  1,079, 10.35 mW     1,065, 6.25 mW
clock buffers behind off gates      1,204, 0.18 mW      1,413, 0.24 mW
clock gates                         192, 0.51 mW        281, 0.74 mW
other buffers and inverters         21,982, 2.46 mW     22,188, 1.75 mW
logic cells                         28,933, 1.23 mW     26,610, 1.01 mW
SRAM macros                         8, 0.79 mW          8, 0.77 mW
total                               36.64 mW            19.02 mW
=================================== =================== ===================

The 3,104 flops of the banks behind the new gates fell from 15.12 mW to 2.57 mW (2.79 planned), and the flops as a
whole from 21.1 to 8.3 mW. The tree fell by 4.0 mW, close to the 4.2 mW expected from the leaves,
and the new gates cost 0.23 mW. The level's total sits 1.5 mW below the plan's 20.5 mW.

Setup by path class on the flow's extraction at the update's capacitance, slow corner
(``make fast-placement-figures`` and ``make lp-placement-figures`` with ``FIGURES_STAGE=6_final``):

=========================== ========== ==========
Path class                  fast-1     lp-3
=========================== ========== ==========
tag outputs                 +0.942 ns  +0.678 ns
tag_ready                   +3.036 ns  +3.047 ns
queue and tree loop         +1.190 ns  +1.085 ns
watermark fan-out           +1.315 ns  +1.018 ns
tagger clock-gate enables   +1.023 ns  +0.996 ns
SRAM read data              +1.019 ns  +1.500 ns
SRAM inputs                 +1.138 ns  +0.984 ns
pair band to taggers        +1.087 ns  +1.011 ns
tagger to tagger            +1.023 ns  +0.956 ns
watermark count             +1.361 ns  +1.057 ns
TDC inputs and epoch        +2.873 ns  +3.195 ns
register port into core_clk +4.398 ns  +4.135 ns
=========================== ========== ==========

Every class keeps at least 0.95 ns but the tag outputs, whose registers are clocked 0.18 ns later on
average (mean arrival 1.882 against 1.700 ns), since two thirds of the flops now sit one gate deeper.
Sign-off, whose port budgets count from the mean arrival, reads +2.542 ns at ``tag_valid``. The queue
and tree loop, where the plan expected about 0.5 ns, kept 1.085 ns.

=================================== =================== ===================
Figure                              fast-1 (grade)      lp-3
=================================== =================== ===================
setup, func and shift, sign-off     +1.053, +4.420 ns   +0.908, +4.152 ns
hold, fast corner, sign-off         +0.124 ns           +0.119 ns
hold cells                          1.46%               1.61%
core clock latency, registers, slow 1.581 to 1.822 ns   1.733 to 2.024 ns
register clock skew, slow (checks)  0.230 ns            0.275 ns
port register skew, func, shift     0.090, 0.105 ns     0.103, 0.120 ns
static IR drop, VDD and VSS         0.21%, 0.22%        0.13%, 0.13%
utilization, routed                 76.67%              76.26%
cells, synthesized                  50,580              48,396
wire length, routed                 3,681,585 um        3,708,988 um
DRC markers, LVS                    0, clean            0, clean
=================================== =================== ===================

The register skew grew by 45 ps, because gated and free branches are balanced coarsely by the tree
builder, and stays far inside the port-register limits of 0.5 and 1.2 ns.

The clock tree's upper levels were read for buffers that only drive distance. In the grade, 183 of its
215 ``buf_16`` were the roots of gated trees, each driving two to four buffers within a few clusters,
and 17 upper buffers drove a single buffer. lp-3 has 77 ``buf_16``, 745 ``buf_8`` and 1,651 ``buf_4``
in its trees, 19 upper buffers with a single load (0.10 mW together), all within the clock slew target
and the fanout of 8. No more were taken out: with the goal met by a wide margin, removing them would
trade a small saving for the slew at the gates' clock pins.

Not checked here: the lockstep comparison starts both designs from zero (checks/README.rst), and the
level's bench runs at 8.0 ns leave the calibration race to ``make lp-bench-851``. With the mutant
check's own command for mutant 29 (the timeout condition) repeated at 8.51 ns on the dark run (seed 8),
the testbench stopped with "pair 0 counts 44 timeouts and 1 sweeps after 8 abandoned windows", and the
same run without the mutant passed, so the 8.51 ns runs on the copy catch it.
