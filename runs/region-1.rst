Merge region trial
==================

The floorplan keeps a macro-free strip of 250 um east of column 3, under the tag pins. In route-3 the
reorder queues, the merge tree and the output registers were placed without a region. Their registers
spread from x = 180 um to 2336 um in the south region, with a median at x = 1665 um, and the strip held
no logic. This trial gave them a region under the tag pins and compared both floorplans at global
placement.

Group and region
----------------

``flow/schist_ttm/merge_region.tcl`` finds the group by query on the power grid database: the 5,272
registers and clock gates named ``g_queue*`` and ``u_merge*``, and the 15,690 gates whose loads all lie
in the group, 465,221 um2 in all. The region is an inclusive region in the south-east corner, as wide as
the group needs at the given density.

=========== ================================================================== =======
Run         Region                                                             Density
=========== ================================================================== =======
region-1a   x 1379.8 to 2504.6 um, y 22.7 to 712.0 um (south-east corner only) 60%
region-1b   x 1338.7 to 2504.6 um below y 712.0 um, and the strip above it     50%
            (x 2264.5 to 2504.6 um up to the core's top edge)
=========== ================================================================== =======

region-1a was run with a first version of the script that had no strip box. ``make region-trial``
repeats region-1b into ``build/region-trial``, and ``make merge-figures`` gives the figures of the flow's
own placement.

Figures at placement
--------------------

``flow/schist_ttm/merge_figures.tcl`` repairs slew, load and fanout on the placed netlist, routes it
globally with the flow's layer adjustments, and times it at the slow corner with ideal clocks on the
global routes. The loop is every path between queue and tree registers, the watermark apart.

=============================== ============= ============= =============
Figure                          no region     region-1a     region-1b
=============================== ============= ============= =============
worst slack                     +0.566 ns     +0.483 ns     +0.349 ns
tag outputs                     +3.071 ns     +3.032 ns     +3.081 ns
``tag_ready``                   +1.712 ns     +1.678 ns     +1.543 ns
queue and tree loop             +0.968 ns     +0.688 ns     +0.751 ns
watermark fan-out               +0.910 ns     +0.973 ns     +0.860 ns
wire length                     4,925,940 um  5,175,866 um  5,107,697 um
global route overflow           46            123           14
congested cells near the strip  0 of 30       not kept      0 of 14
merge registers, median x       1665 um       1933 um       1909 um
=============================== ============= ============= =============

In every floorplan the congested global-route cells lie at the mouths of the pair band (y = 720 um),
none in the strip or the south-east corner. The region shortens the tag outputs' wires by a little, but
it pulls the queues away from the taggers in the west and packs the loop's 4,080 entry registers and
their load multiplexers more densely, so the loop, ``tag_ready`` and the worst slack all lose, and the
wire length grows by 4 to 5%. Only the overflow of region-1b is lower.

Clock tree
----------

Both trials went on to the clock tree and stopped in the timing repair after it:

.. code-block:: text

   [WARNING CTS-0912] The tree of core_clk has a skew of 1606.1 ps, and routing may add 122.6 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 1781.8 - 3387.9 ps, skew 1606.1 ps, largest slew at a register 523.3 ps, wire 702606 um
   [INFO RSZ-0032] Inserted 4713 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The flow's own tree has 162.5 ps of skew and 243,517 um of wire. The tree's buffers are not members of
the group, and legalization kept every one of the 2,225 clock buffers of region-1b outside the region,
so the leaves inside it are driven from its edge. Adding the tree's and the repair's buffers to the
group before each legalization would cure that, but it was not tried, because the figures at placement
had already decided the trial.

Outcome
-------

On the flow's own layout after the clock tree, the same script gives the tag outputs +1.049 ns, the
loop +1.384 ns and the watermark fan-out +1.277 ns (``make merge-figures FIGURES_STAGE=4_cts``).

The current floorplan is kept. The specification's Floorplan section states what the strip carries and
why the merge logic is not fenced.
