Spare cells in the compact derivative and the low-power level
=============================================================

Both levels of the next revision were laid out again with spare groups (specification, section Spare
cells and a metal-only change) from the same RTL, constraints and settings as releases 1.1 and 1.3.
Runs spares-1 and spares-2 decided the connections and places of the groups, and spares-3 is the
layout that was signed off (signoff-compact-2 and signoff-lp-3).

Run spares-1
------------

Each group's clock gate had its enable tied low, as first planned, and the groups of the channels stood
on the channels' grid points. The early sign-off of the compact derivative on its placed DEF failed the
constrained check with 153 scan-data endpoints untimed in both modes: the timer takes a gate whose
enable is a constant 0 as a stopped clock, whatever its test enable, so the spare flops launched
nothing while shifting either. The enable now follows ``scan_en`` with the test enable, which keeps the
gate closed in operation and open while shifting. In the same run ``check_placement`` after design
repair (stage 3_2_resize) failed with DPL-0033 on 276 fixed spare cells of the channels, whose rows all
lie under the channels' partial blockages of 10%. The channels' groups now stand in the nearest free
rows beside the channels, 34 to 117 um from their grid points.

Run spares-2
------------

86 groups (54 in the south region, 12 in the pair band, 12 beside the channels, 4 in the west area and
4 in the tag strip), 1,978 spare cells of 30,271 um2. Both levels routed with no router or antenna
violation. The tag strip, about 220 um wide with one column of groups, left its east edge 132 um from
the nearest group (design review SR-4), so it was given two staggered columns. This layout of the
compact derivative served the first trials of the metal-only change (runs/metal-eco-1.rst).

Run spares-3
------------

90 groups and 2,070 spare cells of 31,679 um2, 1.98% of the rows' 1,602,052 um2, from commit f5a05b5.
The spare stage's report gives the largest straight-line distance from a row point to a group by area:

======================== ========= ======================================================
Area                     Groups    Largest distance
======================== ========= ======================================================
south region             54        100.4 um
pair band                12        97.5 um
beside the channels      12        186.1 um, at the top of channel 1 under its 10% blockage
west area                4         71.3 um
tag strip                8         109.6 um
rows beside the macros             154.1 um, in the halo of column 1's lookup macro
======================== ========= ======================================================

At placement the figures script (``make LEVEL-placement-figures``) read, against the levels of releases
1.1 and 1.3:

=============================== ============== ============== ============== ==============
Placed, 3_place                 compact 1.1    compact        low-power 1.3  low-power
                                               spares-3                      spares-3
=============================== ============== ============== ============== ==============
global route overflow (trial)   230            126            493            258
wire length                     5,006,629 um   4,963,667 um   4,973,964 um   5,008,492 um
worst setup, whole design       +0.108 ns      -2.399 ns      -0.156 ns      -2.100 ns
pair band to taggers            +0.147 ns      -2.399 ns      +0.031 ns      -2.100 ns
queue and tree loop             +0.507 ns      +0.272 ns      -0.156 ns      +0.192 ns
watermark fan-out               +0.188 ns      +0.386 ns      +0.249 ns      +0.242 ns
tagger clock-gate enables       +0.828 ns      +0.901 ns      +1.232 ns      +0.458 ns
SRAM read data                  +0.645 ns      +0.559 ns      +0.172 ns      +0.249 ns
cells without spares            57,858         57,764         55,975         56,041
cells with spares                              59,834                        58,111
utilization without spares      72.84%         72.78%         72.20%         72.21%
utilization with spares                        74.17%                        73.60%
density, south region           72.0%          71.0 to 72.7%  71.0%          70.9 to 72.6%
density, pair band              66.1%          66.6 to 69.7%  65.5%          64.9 to 67.9%
density, tag strip              55.6%          62.2 to 64.5%  53.5%          56.9 to 59.2%
density, west area              45.6%          49.6 to 53.7%  43.7%          43.0 to 47.1%
=============================== ============== ============== ============== ==============

Densities are given without and with the spares. The figures of 1.1 and 1.3 are from their saved
reports, and the counts and densities from the new script run on the saved placed databases. That
script's trial repair and route are not repeatable: the same placed database of 1.3 read -0.156 ns
once and -0.996 ns in a second run, and 493 against 87 cells of overflow. The pair band's paths to the
taggers read about 2.3 ns worse at placement in both levels, where the pair band grew from 66% to 70%
with its spares. Both were met after the clock tree's repair, at 4_cts, and in the routed layouts, so
the runs went on.

Routed, on the flow's extraction with the update's rules (``6_final`` reports), and from the flow's
power estimate at the workload (``make lp-power-estimate POWER_STAGE=6_final``):

=============================== ============== ============== ============== ==============
Routed                          compact 1.1    compact        low-power 1.3  low-power
                                               spares-3                      spares-3
=============================== ============== ============== ============== ==============
global route overflow (flow)    2              1              13             18
setup, slow corner              +0.769 ns      +1.024 ns      +0.909 ns      +0.882 ns
hold, fast corner               +0.121 ns      +0.097 ns      +0.113 ns      +0.115 ns
shift setup, slow corner        +5.200 ns      +4.100 ns      +4.135 ns      +3.727 ns
hold repair, cell area          16,507 um2     18,511 um2     15,776 um2     20,073 um2
router and antenna violations   0              0              0              0
utilization with spares         76.83%         78.16%         76.26%         77.88%
power estimate, flow                                          16.757 mW      16.769 mW
of which spare cells                                                         0.175 mW
=============================== ============== ============== ============== ==============

The low-power level's closing ECO stage added 3 buffers and rerouted 6 nets (11 and 20 in 1.3).
``make LEVEL-spares-check`` found every spare cell in every stage from global placement to the final
database unmoved, on its master, with its dont_touch marks and tie connections, and the 180 spare flops
stitched into the chains. ``make compact-spares-check-bad`` runs the check on a copy of the final
database with one spare gate moved by a site and one spare input taken off its tie net, and the check
failed there on both. The floorplan checks passed at 70.83% and 70.11% without spares, and the early
sign-off on both placed DEFs passed.

Sign-off
--------

Both levels were signed off with ``--record`` at commit 2e1a349 (signoff-compact-2, signoff-lp-3), and
their own checks passed once the clock-tree check counted the spare flops apart (commit 7dae54c):

.. code-block:: text

   SIGNOFF PASS schist_ttm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS schist_ttm_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL check-clock-tree: spare_g00_flop0/CLK is clocked by 0 clocks
   PASS check-clock-tree: slow corner, wires extracted, largest register skew 0.299 ns on core_clk; ...

=============================== ==================== ==================== ==================== ====================
Sign-off                        compact 1.1          compact              low-power 1.3        low-power
                                (signoff-compact-1)  (signoff-compact-2)  (signoff-lp-2)       (signoff-lp-3)
=============================== ==================== ==================== ==================== ====================
setup, func, slow corner        +0.842 ns            +1.091 ns            +0.908 ns            +0.948 ns
setup, shift, slow corner       +5.217 ns            +4.116 ns            +4.152 ns            +3.762 ns
hold, fast corner               +0.107 ns            +0.115 ns            +0.119 ns            +0.108 ns
power at the workload           34.65 mW             35.10 mW             19.02 mW             19.50 mW
static IR drop, VDD and VSS     0.20%, 0.19%         0.20%, 0.19%         0.13%, 0.13%         0.14%, 0.12%
port skew, func, core_clk       0.111 ns             0.079 ns             0.103 ns             0.116 ns
utilization, routed             76.83%               78.16% (76.77%)      76.26%               77.88% (76.49%)
register skew (own check)       0.215 ns             0.216 ns             0.275 ns             0.299 ns
hold cells (own check)          1.95%                2.01%                1.61%                1.95%
mutants caught                  28 of 30, 18 of 20   28 of 30, 18 of 20   27 of 30, 18 of 20   27 of 30, 18 of 20
DRC markers, LVS                0, clean             0, clean             0, clean             0, clean
=============================== ==================== ==================== ==================== ====================

The routed utilization is sign-off's, spares included, with the design's own in parentheses. The low-power
level draws 0.48 mW more than in 1.3, the 90 spare clock gates on the tree and the longer routes round
the groups, close to the 0.39 mW that the specification expected for the gates.
