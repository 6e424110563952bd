125 MHz grade: baseline, layout and sign-off
============================================

The grade (specification, section Speed grade at 125 MHz) was built from commit 1e9eca1 with the
compact derivative's floorplan and scripts, read with the grade's design description and constraints
at 8.0 ns. One run, fast-1, was judged at placement and at the global route, routed, and signed off.
No closing ECO stage was needed.

Baseline
--------

Run fast-retime-1 timed the compact derivative's routed layout (compact-5, commit 17c0043) with the
grade's constraints, before the grade's first placement: sign-off's timing with the grade's
configuration (``make fast-retime-compact``, 42 slack items passed, setup +0.332 ns, hold +0.107 ns)
and the path classes on the flow's extraction at both periods (``make fast-retime-figures``). Every
class lost exactly 0.51 ns, and none failed. This layout is the grade's baseline, which a rebuilt
layout must beat.

Judging run fast-1
------------------

The trial global route at placement overflowed in 335 cells, 253 of them at the lookup row's mouths,
on a netlist with no timing repair yet, as in the compact trials. The worst paths there were the
SRAM read data (-0.364 ns) and the band into the taggers (-0.221 ns). After the tree and its repair
the trial route had 3 congested cells, and every class met by at least 0.73 ns.

The flow's own global route ended with 5 cells over capacity, one track each: 3 inside the south
region at x = 1310 to 1548 um, y = 194 to 266 um, and 2 at the band's south edge at channel 1 (x = 598
um) and channel 2 (x = 1044 um). The plan asks for no congested cell in the south region; the run went
on against that point because each of the 3 cells is one track over, as were compact-5's 2 cells in
the same region, which the detailed router cleared. Setup after the repair on the global routes was
+0.832 ns, far above the plan's bar of -0.12 ns.

============================= =================== ===================
Figure                        compact-5 (8.51 ns) fast-1 (8.0 ns)
============================= =================== ===================
cells after synthesis         50,483              50,588
synthesis estimate            -2.061 ns           -2.320 ns
utilization at placement      70.80%              70.85%
setup after the resize        -1.203 ns           -0.755 ns
register clock spread         0.160 ns            0.176 ns
setup at the tree, repaired   +0.565 ns           +0.545 ns
setup at global route         +0.386 ns           +0.832 ns
hold at global route (fast)   +0.149 ns           +0.150 ns
utilization at global route   76.83%              76.67%
global route overflow         2                   5
wire length, global route     4,879,471 um        4,900,671 um
============================= =================== ===================

The detailed router ended with no violation and the antenna repair with none. On the flow's
extraction at the update's capacitance the routed layout met setup by 1.019 ns at 8.0 ns and hold by
0.119 ns.

.. code-block:: text

   router violations: 0
   antenna violations: 0
   timing on extracted parasitics:
     slow       setup worst slack 1.019 ns
     fast       hold  worst slack 0.119 ns
     shift_slow setup worst slack 4.398 ns
   core_clk register clock pins: 10401, latency 1.581 to 1.822 ns, spread 0.241 ns, mean 1.700 ns
   core_clk macro clock pins: 16, latency 0.486 to 0.496 ns, spread 0.011 ns, mean 0.492 ns

Path classes
------------

The classes of the specification's budget on the flow's extraction, slow corner (``make
fast-placement-figures FIGURES_STAGE=6_final``), against the baseline:

================================ ============= ============= =============
Path class                       compact-5 at  compact-5 at  fast-1 at
                                 8.51 ns       8.0 ns        8.0 ns
================================ ============= ============= =============
watermark count                  +0.769        +0.259        +1.361
watermark fan-out                +0.769        +0.259        +1.315
queue and tree loop              +0.849        +0.339        +1.190
taggers' clock-gate enables      +0.823        +0.313        +1.023
pair band to taggers             +0.849        +0.339        +1.087
tag outputs                      +1.302        +0.792        +0.942
``tag_ready``                    +3.145        +2.635        +3.036
SRAM read data                   +1.587        +1.077        +1.019
SRAM inputs                      +1.349        +0.839        +1.138
TDC channels and ``epoch``       +3.080        +2.570        +2.873
register port into ``core_clk``  +5.200        +4.690        +4.398
================================ ============= ============= =============

The repair at 8.0 ns took the watermark count from +0.259 to +1.361 ns and every tight class by 0.7
to 1.1 ns. The derivative's repair had stopped once its own period was met, which left these paths
as synthesized; run against 8.0 ns, synthesis, the timing-driven placement and the repairs all had
more to do and did it. The tag outputs are now the worst class at +0.942 ns, then the SRAM read data
at +1.019 ns, which lost 0.06 ns against the baseline because the SRAM clock branch leads the
registers by 1.21 ns here against 1.44 ns on compact-5: the grade's register tree is 0.22 ns shorter
(mean 1.700 against 1.917 ns). The SRAM inputs gained the same time. No useful skew was used, so the
tree took nothing from the hold budget beyond what the flow's hold repair added.

Sign-off
--------

Run signoff-fast-1 was the whole sign-off of ``signoff/schist_ttm_fast.toml`` with ``--record``, on
that layout, with ``-j 10``. It took 58 minutes, most of them in DRC, and ended in SIGNOFF PASS with
29 checks passed. The bench ran its twelve runs at ``+period_ns=8.0`` and gave a merge rate of 125 M
tags/s against the goal of 125.0 and 116.78 M hits/s sustained.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 3443 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_sustained_mhits_per_s=116.78 bench_merge_mtags_per_s=125 bench_cycles=26391 synth_cells=50580
            die_area_um2=2.42e+06 core_area_um2=2.2775e+06 cell_area_um2=1.1621e+06 wire_length_um=3.6816e+06
            power_mw=36.64 period_ns=8 setup_slack_ns=1.0532 hold_slack_ns=0.12429
   SIGNOFF PASS schist_ttm_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make fast-checks`` passed on the same layout: the floorplan check at placement (70.85%), the scan
shift through all eight chains (10,471 flops, one lockup latch), reset in four-state simulation on the
RTL and the netlist, utilization (76.67%), the clock trees at both corners (largest register skew
0.230 ns slow, 0.100 ns fast), hold cells (1.46%), TopMetal2 and the withdrawn cells (none among
109,540 instances and 424 called layouts). ``make fast-views`` wrote the views and their read-back
passed, and ``make fast-check-views-bad`` failed on all three bad models (doc/integration.rst).

The mutation check caught 27 of 30 mutants against 28 on the compact derivative. The one that survives
only here, number 25, holds a calibration window's timeout condition at 1 whatever the abandon
(``rtl/ttm_calibration.sv``, line 194). Only the calibration run's race of abandon against timeout
can tell it apart, and at 8.0 ns that race is not exercised (design review GR-2): the disable write
lands about 1,086 core cycles after the enable, when every window has already timed out. The same RTL
catches it in the bench runs at 8.51 ns of the other configurations. The testbench is locked, so this
stays a listed weakness of the grade's bench runs, with GR-1.

Against the compact derivative
------------------------------

================================= ===================== =====================
Figure                            Compact derivative    125 MHz grade
                                  (signoff-compact-1)   (signoff-fast-1)
================================= ===================== =====================
Core clock                        8.51 ns               8.0 ns
Setup, func, slow corner          +0.842 ns             +1.053 ns
Setup, shift, slow corner         +5.217 ns             +4.420 ns
Hold, worst (fast corner)         +0.107 ns             +0.124 ns
Hold cells, share of cell area    1.95%                 1.46%
Clock latency, mean, slow         1.887 ns              1.672 ns
Register clock skew, slow         0.215 ns              0.230 ns
Port register skew, func, shift   0.111, 0.111 ns       0.090, 0.105 ns
Clock-pin slew, typical corner    65.9 ps               68.9 ps
Power, workload, typical corner   34.65 mW              36.64 mW
Static IR drop, VDD and VSS       0.20%, 0.19%          0.21%, 0.22%
Utilization, floorplan and routed 70.19%, 76.83%        70.24%, 76.67%
Cells synthesized, without        50,475, 47,643        50,580, 47,820
buffers and ties
Wire length                       3,660,470 um          3,681,586 um
DRC markers, LVS                  0, clean              0, clean
Mutants caught                    28 of 30, 18 of 20    27 of 30, 18 of 20
================================= ===================== =====================

Setup by path class is in the table above. The grade meets 8.0 ns by 0.21 ns more than the derivative
met 8.51 ns, with fewer hold cells, at 2% more wire and 0.2% more cells. Shift setup fell by 0.80 ns
because its worst path is the register port's crossing into ``core_clk``, bounded at one functional
period, 8.0 ns. Power rose by 5.7%, close to the plan's 6.4% for the clock alone, and the IR drop stays
under a tenth of its limit. The clock latency fell by 0.22 ns, and the SRAM branch lead with it, which
cost the SRAM read data 0.06 ns and gave it to the SRAM inputs. Density rules and metal fill were not
run, as for the other databases.
