Compact derivative floorplan trials
===================================

The compact derivative (specification, section Compact derivative) was taken from synthesis to the
global route five times, each run judged at the global route stage before any detailed routing. All
runs share the outline (2200 x 1100 um, core 2159.52 x 1054.62 um), the macro rows, the band of
150.67 um, the placer's target density of 72% and the kit update's capacitance in every estimate.
They differ in synthesis effort and in the widths between the columns. compact-3 and compact-4 ran
from the working tree between commits 9b45aa7 and 17c0043, whose settings they differ from only as
the table says.

=========== ========== ====================== ========= ===================================
Run         Synthesis  Channels 1 to 3, west  Commit    Other change
=========== ========== ====================== ========= ===================================
compact-1   medium     64, 50, 40; 96 um      9b45aa7   the reviewed plan
compact-2   high       64, 50, 40; 96 um      9b45aa7   synthesis effort in the working tree
compact-3   high       84, 50, 40; 76 um      working   channel 1 widened
compact-4   high       84, 50, 40; 76 um      working   cells at 30% at column 3's south-east
                                                        corner (80 x 130 um)
compact-5   high       84, 50, 50; 66 um      17c0043   channel 3 widened
=========== ========== ====================== ========= ===================================

Figures
-------

Setup is at the slow corner with the update's capacitance. "After the resize" is the flow's trial
with ideal clocks; "global route" is after the flow's repair on the global routes, with the clock
tree built. Overflow counts the global-route cells over capacity.

============================= =========== =========== =========== =========== ===========
Figure                        compact-1   compact-2   compact-3   compact-4   compact-5
============================= =========== =========== =========== =========== ===========
cells after synthesis         51,459      50,483      50,483      50,483      50,483
synthesis estimate            -1.865 ns   -2.061 ns   -2.061 ns   -2.061 ns   -2.061 ns
utilization at placement      71.04%      70.80%      70.80%      70.80%      70.80%
setup after the resize        -0.643 ns   -0.303 ns   -0.270 ns   -0.532 ns   -1.203 ns
register clock spread         0.146 ns    0.198 ns    0.190 ns    0.147 ns    0.224 ns
setup at global route         +0.407 ns   +0.557 ns   +0.497 ns   +0.493 ns   +0.386 ns
hold at global route (fast)   +0.150 ns   +0.150 ns   +0.150 ns   +0.150 ns   +0.149 ns
utilization at global route   76.69%      76.47%      76.74%      76.41%      76.83%
global route overflow         39          36          8           10          2
wire length, global route     4,800,387   4,830,377   4,795,796   4,890,380   4,879,471
============================= =========== =========== =========== =========== ===========

Figures at placement
--------------------

``make compact-placement-figures`` repairs slew, load and fanout on a placed database, routes it
globally with the flow's layer adjustments and times it at the slow corner on the global routes, with
ideal clocks at placement and the built tree after it (``FIGURES_STAGE=4_cts``). It was run on the
placements of compact-1 and compact-5, and on compact-5 after the clock tree and its repair.

============================== ============= ============= =================
Figure                         compact-1     compact-5     compact-5
                               placement     placement     after the tree
============================== ============= ============= =================
worst slack                    -2.212 ns     +0.108 ns     +0.431 ns
tag outputs                    +3.357 ns     +3.313 ns     +1.210 ns
``tag_ready``                  +0.684 ns     +0.964 ns     +3.124 ns
queue and tree loop            +0.679 ns     +0.507 ns     +0.821 ns
watermark fan-out              +0.128 ns     +0.188 ns     +0.925 ns
taggers' clock-gate enables    +1.236 ns     +0.828 ns     +0.752 ns
SRAM read data                 +0.376 ns     +0.645 ns     +1.634 ns
pair band to taggers           -2.212 ns     +0.147 ns     +0.431 ns
global route overflow          216           230           2
congested cells: lookup row    138           127           0
and mouths, south region,      12            75            2
band, strip                    6, 2          4, 8          0, 0
============================== ============= ============= =================

At placement the trial route runs on a netlist that has had no timing repair, and both floorplans
overflowed in it, mostly at the mouths of the lookup row. The worst path of compact-1 ran from the
band's east end (``g_pair[1].u_pair.look_use_table``) to ``g_tagger[2]``'s 48-bit sum, through a weak
gate that drove 0.12 pF with a slew of 1.55 ns across the lookup row. compact-5 placed the same path
0.15 ns inside the clock. After the tree, compact-5's trial route had 2 congested cells, both in the
south region, and every figure met, the tightest being the taggers' clock-gate enables and the band
to the taggers.

Congestion
----------

compact-1 and compact-2 overflowed on Metal2, upright, at both mouths of channel 1 (x = 525 to 605
um, at the lookup row's south edge, y = 561 to 583 um, and at the band's south edge, y = 777 um) and
at the south-east corner of column 3's lookup macro (x = 1936 to 2001 um, y = 561 to 568 um). Channel
1 carries the fine times of pairs 0 and 1 to the taggers, 159 nets in route-3, and at 63.89 um it had
203 usable tracks at the lookup row, of which the congested cells used all. Widening it to 84 um
(compact-3) cleared it, and 7 of the 8 cells left were at column 3's corner, where the nets from the
east end of the band come down the strip and turn west into the south region above the cells placed
there. Keeping those cells sparse (compact-4) cleared the corner, but channel 3, then 39.89 um wide
with 143 tracks at the lookup row, took nets that had run in the strip and overflowed at both of its
mouths. At 49.89 um (compact-5) only 2 cells remain over capacity, one Metal3 track each, inside the
south region, which detailed routing can clear. The west area gave the width: its 89 nets of route-3
cross the lookup row in 74.64 um with 186 usable tracks.

Synthesis at high effort gave 976 fewer cells and 0.34 ns more setup after the resize, and +0.15 ns
at global route, though its own estimate read 0.2 ns worse. Without ``sg13g2_xor2_1`` and
``sg13g2_xnor2_1`` the taggers' 48-bit sums are the deepest logic: the worst path of compact-1 at
placement ran from ``g_pair[1].u_pair.look_use_table`` through the band's long wire down to
``g_tagger[2].u_tagger.tagged_time[47]``, with 5.9 ns in the tagger's adder alone.

compact-5 was taken on to detailed routing (runs/compact-route-1.rst).

Nothing of these runs was signed off. The figures come from the flow's own reports
(``reports/3_place.rpt``, ``3_2_resize.rpt``, ``4_cts.rpt`` and ``5_1_grt.rpt``) and the global router's
log.
