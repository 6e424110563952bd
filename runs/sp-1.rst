Single-port lookup derivative, first floorplans
===============================================

Runs sp-1 to sp-4 took ``schist_ttm_sp`` (specification, section Single-port lookup derivative) from
synthesis to the global route, from commit a084250 with the level's RTL patch, layout scripts
(``flow/schist_ttm_sp``) and Makefile targets in the working tree, at 8 threads. The stages ran one
by one (``make sp-synth``, ``sp-floorplan``, ``sp-spares``, ``sp-place``, ``sp-check``,
``sp-spares-check``, ``sp-placement-figures``, ``sp-placed-picture``, ``sp-grt``, ``sp-power-estimate``),
and a run from synthesis to the global route took two to four minutes. The level's RTL patch was revised twice in the
working tree while the runs went on, and each run synthesized the copy that it found:

====== =============================== ========== ============ ===================================
Run    RTL copy                        Cells      Synthesis    Floorplan
                                                  estimate
====== =============================== ========== ============ ===================================
sp-1   first state of the patch        51,034     -1.982 ns    below
sp-2   second state                    51,073     -2.010 ns    below
sp-3   second state                    51,073     -2.010 ns    sparse corner widened (Congestion)
sp-4   ``sp/rtl.patch`` e308229        51,602     -1.712 ns    below, the layout left in build
====== =============================== ========== ============ ===================================

The compact derivative's figures beside them are those of its layout with spares, run spares-3
(runs/spares-1.rst), and of compact-5 after the clock tree (runs/compact-1.rst).

Floorplan
---------

The die is 2097.60 x 1048.80 um (2,199,963 um2, 2:1), and the core 2057.28 x 1001.70 um, 4,286 sites
by 265 rows, 2,060,777 um2. The histogram row (4 x 419.95 um of macros and their 10 um halos, 1759.8
um) sets the width. Its gaps carried 13 to 20 nets each in compact-5, which 20 um of routing holds
with 2.5 times the tracks, so the channels are as wide as the two halos and hold no rows. The width
left goes to the tag strip and the west area:

========== ======================= ========================= ================ ===========================
Gap        Histogram row           Lookup row                compact-5 nets   Usable tracks at the lookup
                                                             (hist., lookup)  row, and per net
========== ======================= ========================= ================ ===========================
west       49.92 um                49.92 um                  13, 57           124, 2.2
channel 1  19.73 um, no rows       202.88 um                 18, 209          507, 2.4
channel 2  20.21 um, no rows       203.36 um                 20, 77           508, 6.6
channel 3  19.73 um, no rows       202.88 um                 18, 143          507, 3.5
east strip 267.89 um               451.04 um                 125, 358         1,127, 3.1
========== ======================= ========================= ================ ===========================

Each lookup macro stands at its column's west edge (columns at x = 70.08, 509.76, 949.92 and 1389.60
um), so the 183.15 um that it leaves in its column opens east of it into the next channel. The fine
times leave each pair's band at its east end for the taggers of that pair, which lie below and east
of it in channel order, and the nets from column 3's band to the merge area run down the strip. The
two largest demands, channel 1 (209 nets) and the strip (358), both lie east of a lookup macro.
Macros at the east side would give the 183 um to the west gap, whose 57 nets already fit, and macros
at the centre would split each gap's rows into two pieces of about 82 um.

The histogram row stands flush with the core's north edge (y = 884.52 um), the lookup row at y =
540.54 um, and the pair band is 152.64 um. The south region is 2057.28 x 507.86 um, 26.4 um lower and
102.2 um narrower than the compact derivative's. The channels' placement blockages at 10% run from
the lookup macros' top edge to the core's north edge, where they keep the TDC nets' way down to the
band. Below the band they would cover only 20 um of a 203 um gap whose rows take the band's and the
taggers' logic, so they stop there. The corner kept at 30% (80 x 130 um) now lies at lookup macro 3's
south-east corner, where the nets from the band's east end turn west.

=========================== ============ ============================
Rows                        sp-1 to sp-4 compact spares-3, um2
=========================== ============ ============================
south region                1,042,053    1,152,750
pair band                   218,526      215,888
beside the lookup macros    152,511      in the channels
tag strip above the south   131,105      117,206
west area above the south   21,023       32,187
channels                    7,760        84,021
all                         1,572,980    1,602,052
=========================== ============ ============================

The rows beside the lookup macros are 182.4 to 182.9 um long (440.6 um east of lookup macro 3), and
no row segment of the floorplan is shorter than 39.8 um (the west area). The platform's tap step only
cuts the rows, as in every level, so there are no tap cells to check beside the macros.

Spare groups
------------

``flow/lib/spare_cells.tcl`` takes a new setting, ``spare_beside_lookup``, which only this level
sets: rows beside a lookup macro that are at least a group wide get a line of groups of their own.
Without it the script gives the compact derivative's spare stage exactly as before (its DEF, cell
record and report compared equal). The level has 96 groups, 2,208 spare cells and 33,791 um2, 2.15%
of the rows:

======================== ====== ====================
Area                     Groups Largest distance
======================== ====== ====================
south region             52     98.8 um
pair band                12     97.7 um
beside the channels      12     no rows of their own
west area                4      66.3 um
tag strip                8      103.5 um
beside the lookup macros 8      100.5 um
other rows by the macros        89.7 um
======================== ====== ====================

The channels' groups stand in the band and in the rows beside the lookup macros, 103 um from their
grid points at the histogram row.

Placement
---------

The floorplan check passed in every run (70.90% without spares in sp-4), and ``make sp-spares-check``
found every spare unmoved and on its ties from global placement to the global route, with the 192
spare flops in the chains. ``make sp-placement-figures`` on each placed database (trial repair and
global route, ideal clocks):

=============================== ========= ========= ========= ========= ===============
Placed, 3_place                 sp-1      sp-2      sp-3      sp-4      compact
                                                                        spares-3
=============================== ========= ========= ========= ========= ===============
global route overflow (trial)   0         3         14        19        126
wire length, um                 4,632,312 4,739,980 4,778,940 4,774,087 4,963,667
worst setup, whole design       -0.079 ns -0.024 ns -0.592 ns +0.011 ns -2.399 ns
issue into port registers       +2.729 ns +2.488 ns +2.494 ns +2.162 ns
port registers to lookups       +6.918 ns +6.870 ns +6.777 ns +6.825 ns
SRAM inputs                     +3.011 ns +2.364 ns +2.458 ns +2.709 ns +1.503 ns
pair band to taggers            +0.412 ns +0.494 ns +0.649 ns +0.674 ns -2.399 ns
queue and tree loop             +0.527 ns +0.246 ns +0.087 ns +0.011 ns +0.272 ns
watermark fan-out               -0.079 ns -0.024 ns -0.373 ns +0.449 ns +0.386 ns
tagger clock-gate enables       +0.892 ns +1.011 ns +1.240 ns +1.242 ns +0.901 ns
SRAM read data                  +0.622 ns +0.692 ns +0.384 ns +0.735 ns +0.559 ns
utilization without spares      72.77%    72.83%    72.83%    73.14%    72.78%
density, south region           72.8%     72.5%     72.8%     72.7%     72.7%
density, pair band              73.9%     73.7%     73.8%     72.5%     69.7%
density, lookup row and mouths  72.7%     71.7%     70.7%     74.3%     39.5%
density, tag strip              62.8%     67.6%     64.9%     67.9%     64.5%
density, west area              19.8%     16.6%     27.8%     27.7%     53.7%
=============================== ========= ========= ========= ========= ===============

Densities include the spares. In sp-4 the lookup row is at 46.1% west of lookup macro 0, 78.1%,
76.5% and 76.1% in gaps 1 to 3 and 68.9% east of lookup macro 3. The worst port paths are register
accesses and the queue's valid bits into ``port_wdata`` and ``port_address``, and the port registers
reach the lookup pins with 6.8 ns to spare, so both budgets of the shared port hold. The flow's own
trial at the end of the stitch, whose repair runs before the wires are estimated, read -3.245 ns in
sp-1 (compact -1.986 ns) on ``u_merge.watermark_count`` behind a drive-1 gate on 0.08 pF, and -0.644
ns in sp-4. The figures' repair buffers that net.

Clock tree and global route
---------------------------

The SRAM branch took the 12 clock pins (one on each lookup macro, two on each histogram) at about
0.53 ns, 1.2 ns ahead of the registers (1.46 ns in the compact derivative).

=============================== ========= ========= ========= ========= ===============
Flow reports                    sp-1      sp-2      sp-3      sp-4      compact
                                                                        spares-3
=============================== ========= ========= ========= ========= ===============
setup after the resize (trial)  -1.297 ns -1.157 ns -1.245 ns +0.066 ns -0.308 ns
setup after the tree's repair   +0.982 ns +1.064 ns +0.999 ns +1.187 ns +0.886 ns
hold repair after the tree, um2 13,095    12,191    10,250    10,589    18,511
register clock latency, mean    1.774 ns  1.827 ns  1.797 ns  1.731 ns  2.004 ns
register clock spread           0.165 ns  0.140 ns  0.166 ns  0.186 ns  0.175 ns
global route overflow           5         21        37        17        1
setup at global route           +0.422 ns +0.709 ns +0.612 ns +0.564 ns +0.673 ns
hold at global route, fast      +0.149 ns +0.150 ns +0.148 ns +0.150 ns +0.150 ns
utilization at global route     78.18%    78.51%    77.98%    77.90%    78.16%
wire length, global route, um   4,587,139 4,703,044 4,786,636 4,688,803 4,858,479
=============================== ========= ========= ========= ========= ===============

After the tree (``FIGURES_STAGE=4_cts``) every class met in every run. Against compact-5 after its
tree:

=============================== ========= ========= ========= ========= ===============
After the tree, 4_cts           sp-1      sp-2      sp-3      sp-4      compact-5
=============================== ========= ========= ========= ========= ===============
global route overflow (trial)   5         13        40        17        2
worst setup, whole design       +0.818 ns +0.936 ns +0.932 ns +0.959 ns +0.431 ns
pair band to taggers            +1.053 ns +1.092 ns +0.954 ns +1.042 ns +0.431 ns
queue and tree loop             +1.225 ns +0.936 ns +0.987 ns +1.178 ns +0.821 ns
watermark fan-out               +1.066 ns +1.151 ns +1.038 ns +1.094 ns +0.925 ns
tagger clock-gate enables       +1.045 ns +1.148 ns +1.131 ns +1.114 ns +0.752 ns
SRAM read data                  +1.687 ns +1.367 ns +1.372 ns +1.659 ns +1.634 ns
issue into port registers       +2.919 ns +2.638 ns +3.078 ns +1.767 ns
port registers to lookups       +5.624 ns +5.585 ns +5.546 ns +5.643 ns
congested cells, lookup row     0         4         19        14        0
congested cells, south region   4         3         7         1         2
congested cells, tag strip      0         6         6         0         0
=============================== ========= ========= ========= ========= ===============

Congestion
----------

Each run left a few global-route cells over capacity, and where they lie moved with each state of
the RTL. sp-1's 5 (Metal3 3, Metal2 and Metal5 1 each) lay in the south region between x = 1159 and
1239 um and y = 223 and 317 um. sp-2's 21 (15 on Metal2) lay between x = 1620 and 1880 um and y = 454
and 576 um, mostly east of the sparse corner at lookup macro 3 (x = 1626 to 1706 um), about where the
compact derivative had its own. sp-3 widened the sparse corner to span from lookup macro 3 to 80 um
east of column 3 (x = 1626 to 1890 um). Overflow rose to 37, on the edges of the widened area (lookup
macro 3's west and south-east corners, and x = 1807 to 1836 um at y = 641 to 684 um above it), and
the placed setup fell by 0.57 ns, so sp-4 went back to the corner at lookup macro 3. sp-4's 17 (16
on Metal2) lie at the lookup row's south mouths, at the west side of channel 1 (x = 482 to 504 um),
east of lookup macro 2 (x = 1181 to 1238 um) and at x = 1742 to 1771 um, y = 533 to 576 um, at 101%
of what detailed routing can fill. Compact spares-3 went on with 1 such cell and compact-5 with 2.

Run sp-5
--------

sp-4's overflow lay where each band's nets to its taggers come down beside their lookup macro and
turn into the south region, the turn that column 3's nets made in the compact derivative at the
corner kept at 30%. sp-5 keeps such a corner (80 x 130 um, 30%) at every lookup macro's south-east
corner, on sp-4's netlist (the RTL patch of commit 0f1b333). The trial route at placement fell from
19 to 4 overflowing tracks and the flow's global route from 17 to 6 tracks on 2 cells, both at x =
1757 to 1778 um, y = 576 to 583 um, in the merge logic beside lookup macro 3. Setup after the global
route's repair was +0.549 ns and hold +0.150 ns. The detailed router ended with 0 violations and 0
antenna violations, so the 6 tracks were taken as the compact derivative's 1 was. The closing ECO
added 2 cells and routed 4 nets again, and the extracted layout read +0.982 ns setup and +0.100 ns
hold at the flow's corners, 78.10% utilization with spares. A partial sign-off (``--only
size,placement,grid,macros,electrical,slack,clocks``) passed all 7 groups: setup +1.060 ns, hold
+0.102 ns, die 2,199,963 um2 against the goal of 2,200,000 um2.

Sign-off
--------

Run signoff-sp-2 signed off sp-5's layout at commit e204763 with ``--record``, followed by the
level's own checks (``make sp-signoff``), which all passed. Run signoff-sp-1 at 140c036 had stopped
at the design check, because the level's three testbench phases stood as runs of their own (15
against the sign-off's 12); they now follow three of the twelve runs.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2160 s
   PASS  drc          3 of 3 items passed, 3747 s
   PASS  ir           2 of 2 items passed, 3794 s
   PASS  mutants      2 of 2 items passed, 4874 s
   figures: synth_cells=51602 die_area_um2=2.2e+06 power_mw=35.571 setup_slack_ns=1.0601 hold_slack_ns=0.1023
   SIGNOFF PASS schist_ttm_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS check-scan-shift: 10882 flops in 8 chains of 1360 to 1361, 1 lockup latch, ...
   PASS check-clock-tree: slow corner, wires extracted, largest register skew 0.223 ns on core_clk; ...
   PASS check-hold-buffers: 1.08 % of standard-cell area (12612 of 1164279 um2 ...), limit 8 %, 2208 spare cells apart
   PASS sp-port-check: properties proved by k-induction at depth 8, 33 in rule, 27 in free, 2 s
   PASS sp-lockstep: 12 runs at 8.51 ns, 0 mismatches in 4605293 comparisons over 245417 cycles compared

Against the compact derivative with ``TAGS_LOST`` (signoff-compact-eco-2, whose cells and their
places are those of spares-3 and whose routed densities are given for compact-5 in the
specification):

=============================== ========================== ==========================
Figure                          signoff-sp-2               compact with ``TAGS_LOST``
=============================== ========================== ==========================
die                             2,199,963 um2              2,420,000 um2
macros                          411,319 um2                584,009 um2
rows                            1,572,980 um2              1,602,052 um2
cells synthesized               51,602                     50,334
spare cells                     2,208 (96 groups)          2,070 (90 groups)
utilization routed, no spares   76.46%                     76.77%
density, south region           78.0%                      78.3% (compact-5)
density, pair band              83.7%                      81.4% (compact-5)
density, tag strip              72.6%                      61.3% (compact-5)
density, west area              38.9%                      48.4% (compact-5)
wire length                     3,515,300 um               3,637,590 um
setup, func, slow               +1.060 ns, queue 7's       +1.004 ns
                                compare into
                                ``first_below``
setup, shift, slow              +5.092 ns                  +4.114 ns
hold, fast                      +0.103 ns                  +0.114 ns
IR drop, VDD and VSS            0.23%, 0.24%               0.20%, 0.19%
power, workload, typical        35.57 mW                   35.23 mW
register skew, slow             0.223 ns                   0.216 ns
hold buffers                    1.08%                      2.01%
=============================== ========================== ==========================

Densities are cells over rows by area, spares included, from
``flow/schist_ttm_compact/plan_figures.py`` on the final DEF. The routed crossings at the lookup row
are 28 nets in the west gap and 253, 250, 234 and 485 in gaps 1 to 3 and east of lookup macro 3,
about 2 tracks per net, and 12 to 20 nets in the histogram row's narrow channels. The power is 0.34
mW above the compact derivative's. The sign-off's power was not split by instance, so the difference
was not attributed.

Power
-----

The flow's estimate at the typical corner on the level's workload run (``make sp-power-estimate``),
which passed on the level's testbench copy, read 18.51 mW placed and 28.54 mW at the global route in
sp-4, of which the spare cells 0.18 mW. The same script on copies of spares-3's databases with the
frozen RTL's workload read 17.53 and 27.85 mW. The SRAM macros read 0.742 mW in both, to the last
digit, so the estimate does not show what the single-port macros save.

Not checked
-----------

The early sign-off of the placed DEF ran in CI (ci-sp-1), not in these runs. The compact
derivative's figures script stops where the trial route has no congested cell, because the router
then writes no congestion report, so the level's script leaves an empty one in its place first.
