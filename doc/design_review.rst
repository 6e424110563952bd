Design review
=============

The plan of the block was reviewed twice before design work, against its requirements, by reading it and working concrete cases through it. Each finding below was shown with a failing case, and the specification was corrected as stated. The last column names the testbench run or flow run that covers it. Runs are selected by the plusargs of the top-level testbench (``+test=NAME``).

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
DR-1    Channel 2 at offset -2 cycles, a hit one cycle after an    high     A negative sum belongs to the previous epoch at              ``+test=epochs``
        epoch pulse: the sum of about -4,000 fine units wrapped             ``E * 4096 + sum``, and the tagger rebases its last tag by
        to 2^48 - 4,000 in the new epoch, so the head was never             ``E`` across a pulse. Offsets are set with the largest at 0.
        eligible, the queue filled and the stuck tags left out of
        order at the next pulse.
DR-2    With ``tag_ready`` registered, the output either loses the high     ``tag_ready`` enables the output registers directly, and     ``+test=backpressure``,
        tag on the ports when the sink stalls, or passes one tag            only the output buffer's free flag is registered towards     ``+test=workload`` (merge rate)
        every two cycles (58.75 M tags/s).                                  the root.
DR-3    A sweep writes a lookup word on port B in the cycle that a medium   A port B write is held while its address equals port A's     ``+test=calibrate``, wrapper  
        hit reads it on port A: the macro has no conflict                   read address. The histogram forwards an in-flight            assertions in every run
        handling, and the kit's model hides the fault by returning          write-back and skips the colliding read.
        the old word.
DR-4    Only channel 2 is driven: pair 1's window on channel 3     high     A disabled channel is skipped, and a window that does not    ``+test=dark``       
        never fills, so channel 2 is never calibrated.                      fill within ``(CAL_TIMEOUT + 1) * 1024`` cycles ends without
                                                                            a sweep and is counted.
DR-5    With ``BOUND`` 16, an offset of -10 cycles makes every tag medium   The specification states the operating range: no late drop   ``+test=range``
        of that channel late, and +20 cycles needs 10 entries at            for ``BOUND >= o + 8``, no overflow for
        the peak rate.                                                      ``BOUND + p <= 3 * REORDER_DEPTH - 5``. Drops outside it are
                                                                            counted.
DR-6    Tag x (t - 17.3) is in a tree node and y (t - 17.6) is an  medium   The watermark never moves back.                              ``+test=range``
        eligible head. ``BOUND`` goes from 16 to 24, y becomes
        ineligible and x leaves seven cycles before y.
DR-7    ``reg_rst_n`` asserts 5 ns after ``reg_req`` rises: the    medium   Only the request and acknowledge flops of the crossing       ``+test=resets``
        core may sample an address being cleared and write an               carry a reset. Requests wait while the core is in reset, and
        arbitrary register. A core reset after the acknowledge              a write in flight at ``reg_rst_n`` may still land.
        returns data taken from logic in reset.
DR-8    From the first estimate of 24,000 cells, depths 6 to 12    medium   The estimate was corrected to about 30,000 cells at depth    first synthesis record in
        gave 22,300 to 27,400 cells, so no depth could reach                8, the count per unit is recorded at the first synthesis,    ``runs/``
        32,000.                                                             and the depth is set within its allowed range.
DR-9    A weak channel's window times out with 32,768 hits in the  high     A clear pass follows every window that times out or is       ``+test=dark``       
        histogram. The partner's window then adds 65,536 and its            abandoned, before the partner's window starts.
        sweep writes centres 1.5 times too large, with 4095 from
        code 171 on.
DR-10   Epochs of 1,000,000 cycles, dead time 10 cycles: a last    high     The last tag is forgotten at the second epoch start after    ``+test=epochs``
        tag at count 5,000 of epoch 0 and a hit at count 5,004 of           its own epoch. Older tags cannot lie inside a window,
        epoch 4 have the same two-bit sequence, so the hit is               because epochs last at least 512 cycles.
        dropped although four epochs passed.
DR-11   ``tag_ready`` low from epoch 0 to epoch 3: the stored      high     At an epoch pulse that would put stored tags two epochs      ``+test=backpressure``
        heads of sequence 0 look newer than the watermark's                 behind, the block drains: new hits are dropped and counted,
        sequence 3, the queue never releases them, and epoch 3              the stored tags leave in order, and hits are taken again
        tags overtake them.                                                 once the block is empty.
DR-12   Depth 8, ``BOUND`` 25: channel 7 every 3 cycles and        medium   The merge wait under a stated traffic envelope (at most      ``+test=range``,
        channels 0 to 6 every 14 cycles (98 M hits/s). Channel              ``L + 7`` hits in any ``L`` cycles) is added to the          ``+test=workload``
        7's tags wait 7 cycles behind the burst in the tree, and            occupancy rule. The operating range of 17 cycles then needs
        its queue overflows every 42 cycles.                                a depth of at least 10.
DR-13   An epoch ending at count 999: with ``E`` the last count, a high     ``E`` is the number of cycles of the ended epoch (last count ``+test=epochs``
        hit at count 0 with offset -1 gets count 998, fine 4095,            plus one, 2^36 after a wrap). A hit sampled with the pulse
        one cycle early, and gaps across a pulse are one cycle              is the first of the new epoch, at count 0.
        short.
======= ========================================================== ======== ============================================================ ================================

DR-1 to DR-8 come from the first review and DR-9 to DR-13 from the second.

Compact derivative floorplan
----------------------------

The floorplan of the compact derivative (specification, section Compact derivative) was reviewed
before its first placement, apart from its derivation, from the requirements and the specification
alone, with the kit's LEF and Liberty. Each finding came with its own figures, and
the specification was corrected before the placement of run compact-1. The trials at the global route
then widened channels 1 and 3 from the west area (runs/compact-1.rst), and the specification gives the
floorplan as built.

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
CD-1    The derivative starts at 70.42% while the requirements     high     No change to the limits. The 53% set 1.0's outline at RTL    ``make compact-check``
        set 53% at RTL freeze, and the plan keeps 1.0's limits.             freeze. The derivative's outline is the slot, the die-area   (floorplan check at 70.5% +-1)
                                                                            goal of its limits, and the specification now says that its
                                                                            starting utilization follows from the slot.
CD-2    The slot had no stated source in the plan.                 medium   The section cites the die-area goal of the derivative's      ``signoff/schist_ttm_compact.toml``
                                                                            limits, 2,420,000 um2.                                       (goals)
CD-3    A placer target of 80% leaves the south region at 78% at   high     The target density is 72%, derived from the area at the      compact-1, placement figures
        placement and 86% routed, so nothing moves to the band,             first placement, so the south region ends near 80% routed.
        strip or west area as planned.
CD-4    The south region goes from 58% to 80% routed density with  medium   Go and no-go figures at the trial global route and an        compact-1, placement figures
        no go figure and no fallback.                                       ordered list of fallbacks are stated.
CD-5    The strip's 353 nets of region-1 contradict the 61 nets    medium   Recounted: 345 nets have a wire in the strip above the south runs/plan-figures-route-3.txt
        that cross the lookup row in the strip.                             region, and 61 and 67 cross a cut at the rows' middles. The
                                                                            strip is sized by its pins, the channels by the cuts.        runs compact-1 to compact-5
CD-6    The routed growth comes from route-3 at the kit's first    medium   Route-3 barred every delay cell, as the derivative does.     compact-1 and the derivative's
        capacitance and may miss the update's repair.                       The ECO's further 0.57% is carried as a margin (76.2%), and  ``make compact-checks``
                                                                            the hold-cell share is measured by the derivative's checks.
CD-7    The clock reach was taken to the south-west corner (2,080  low      2,214 um to the south-east corner against 2,542 um in 1.0;   the derivative's clock tree
        um), not the farthest, the south-east (2,212 um).                   the SRAM branch's lead is measured again after the tree.     check
CD-8    The strap counts may be swapped (29 VDD and 28 VSS with    low      The offsets are stated; the generator counts 29 VSS and 28   ``make compact-power_sources``
        the platform's default offset).                                     VDD straps on the derivative's grid, VSS first at 33.76 um.
CD-9    The IR estimate gives no absolute power.                   low      1.0's 33.6 mW (signoff-2) and about 1 mA a strap are stated. the derivative's sign-off (ir)
CD-10   The stated gap widths (64, 50, 40, 229.7 um) differ from   low      A table of all eight macro origins, with the gaps worked     ``make compact-floorplan``
        the column coordinates (63.89, 49.97, 39.89, 229.97 um).            from it.                                                     (floorplan report)
CD-11   The track grid behind the pin pitches and the track        low      The flow's grid (0.48 um in x, 0.42 um in y) is stated with  ``make compact-check``
        counts is not stated.                                               the pins' track multiples.                                   (pin layers and sides)
CD-12   The west pin count is not derived.                         low      100 pins spanning 374.2 um of the south region's 534.3 um.   ``make compact-check``
======= ========================================================== ======== ============================================================ ================================

The review also worked cases that showed no fault: the core and macro areas, the vertical stack of
rows, the rows of each area, the north pins over their columns and the strip, the escape of the TDC
nets over the flush histogram row on Metal3 and Metal5, the macros' blockage of Metal1 to Metal4 and
their pin edges, the 2.5 usable tracks per um, the 428 SRAM pins per column against the band's
tracks, the withdrawn cells, the clock tree's five levels, and the ``tag_ready`` distance (543 um
against 560 um in 1.0).
