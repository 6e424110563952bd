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

125 MHz grade
-------------

The grade's section of the specification (Speed grade at 125 MHz) was reviewed before the grade's
first placement, apart from its derivation, from the requirements and the specification alone,
working concrete cases with their arithmetic. GR-1 and GR-2 were found while the grade was planned and
are the grade's bench weaknesses. GR-3 to GR-12 are the review's findings, and the specification was
corrected for each before the first placement.

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
GR-1    The workload run checks at least 0.851 hits a cycle and    low      The locked testbench stays as it is. The check is stricter   ``+test=workload`` at 8.51 ns in
        reports a miss as "under 100 M hits/s". At 8.0 ns 0.851             than the grade needs, and its message states the 8.51 ns     the compact derivative's
        hits a cycle is 106 M hits/s, so the text is wrong for              rate. Listed as a weakness of the grade's bench runs.        sign-off
        the grade.
GR-2    The calibration run (seed 7) writes its disable 347.5      medium   The locked testbench stays as it is. The race is exercised   ``+test=calibrate +seed=7`` at
        ``reg_clk`` periods after the enable, about 1,021 core              on the same RTL by the 8.51 ns runs of the other             8.51 ns in the compact
        cycles at 8.51 ns but about 1,086 at 8.0 ns: every                  configurations, and the grade's record and the README list   derivative's sign-off
        window has timed out before the write lands, so the                 it as a weakness of the grade's bench runs.
        race of abandon against timeout is not exercised on the
        grade, though the run passes.
GR-3    The fine unit is 1/4096 of a period, 2.078 ps at 8.51 ns   medium   The ranges table gives the fine unit at both periods, and    doc/integration.rst, grade
        and 1.953 ps at 8.0 ns. A dead time of 30 ns written as             the section says that values in fine units and cycles keep   section; the grade's bench runs
        14,439 units gives 28.2 ns on the grade.                            their counts, so software converts times with the grade's    at ``+period_ns=8.0``
                                                                            unit. The integration notes give the least bit.
GR-4    The macros' minimum cycle and pulse widths at 8.0 ns had   medium   The Liberty gives no minimum period and a minimum pulse      the grade's sign-off
        no row: each phase loses 0.255 ns.                                  width of 0.4 ns at the slow corner, against about 4.0 ns     (pulse-width report)
                                                                            a phase at 8.0 ns (3.98 ns on the baseline). Stated.
GR-5    The grade's limits were not stated, and the list of        medium   The section states the limits (8.0 ns, at least 125 M        ``signoff lock``; the grade's
        places that assume 8.51 ns left out the limits file.                tags/s, the slot's area goal, all else the derivative's)     configuration
                                                                            and lists the limits.
GR-6    The port-budget table took the 0.25 ns uncertainty off     low      Every row is given after the uncertainty: 4.86 and 4.35 ns   the grade's sign-off (port
        two rows only: the TDC and tag-bus rows read 4.60 and               in, 4.01 and 3.50 ns out.                                    budgets, slack)
        3.75 ns where 4.35 and 3.50 ns are left.
GR-7    The section gave a lead of 1.4 ns for the SRAM branch,     low      The lead is given as measured on compact-5 (1.44 ns), with   fast-retime-1; the grade's
        the rest of the specification about 1.1 ns, and setup at            a row for the SRAM inputs (+0.839 ns at 8.0 ns).             clock tree check
        the SRAM inputs, which the lead shortens, had no row.
GR-8    The queue loop's fix named the distance from the queues    low      The cause is given as for the taggers' gates: the gate is    the grade's runs (placement
        to the tree, but its worst path lies inside one queue,              clocked one tree level above its flops. The fix is repair    figures, routed sign-off)
        from an entry's stored flag to the next entry's gate.               of the enable logic at 8.0 ns.
GR-9    The useful-skew fallback on the last-tag gate also         low      The fallback rebuilds the tree under the gate faster by the  the grade's runs, if used
        delays its flops by about 0.1 ns unless their subtree is            same time, and hold is recorded at the enable and at the
        rebuilt, so a path through the same difference gains                last-tag flops.
        nothing and hold into the last tag loses 0.1 ns.
GR-10   The band-to-tagger fallback widened channel 1 or 3, but    low      The fallback is the adder, by synthesis and repair at        the grade's runs
        the path starts at pair 3 and runs down the tag strip,              8.0 ns, and the floorplan stays as built.
        which has tracks to spare, and 5.9 ns of it is the
        adder.
GR-11   The go criterion of -0.3 ns at the global route passed a   low      The derivative's layout timed with the grade's constraints   fast-retime-1, the grade's runs
        run about 0.18 ns worse than the derivative's own layout            is the grade's baseline, and a run goes on to detailed
        timed at 8.0 ns (+0.259 ns flow, +0.332 ns sign-off).               routing only at -0.12 ns or better at the global route.
GR-12   The crossing rule said "one period of the destination      low      The rule reads one functional period of the destination      ``constraints/schist_ttm_fast_shift.sdc``;
        clock", while shift runs both clocks at 40 ns and keeps             clock, in both modes.                                        the grade's sign-off
        the bounds at 8.0 and 25 ns.                                                                                                     (exceptions)
======= ========================================================== ======== ============================================================ ================================

The review also worked cases that showed no fault: the ranges at 8.0 ns (136, 88, 160 and 184 ns,
2.05, 8.19 and 4.10 us, 64 ns), the merge rate of 125 M tags/s and the workload's 106 M hits/s, the
reset hold (58 ns inside 64 ns, while seven cycles would not do), the ``tag_ready`` and ``A_DOUT``
budgets, the 0.51 ns loss of every class, power (36.86 mW) and IR drop (0.21%), the offset of the
go criterion, the calibration race's arithmetic, the dead-time rule of one hit in three cycles, the
epoch spacing, and the fact that hold, shift, scan and clock gating do not depend on the period.

Low-power level
---------------

The level's section of the specification (Low-power level) was reviewed before the patch, from the
requirements and the specification alone, working concrete cases with their arithmetic. LP-1 to LP-4
were found while the level was planned. LR-1 to LR-9 are the review's findings, and the specification
was corrected for each before the patch.

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
LP-1    A rule of "hold only data not marked valid" would let the  high     A register may hold only where its content never reaches a   ``make lp-lockstep``
        tree's root winner hold its last tag. After a channel 2             port, a register read or a compare that does not also check
        tag at time 1000 leaves, 20 idle cycles with                        its valid, and every output must equal the frozen RTL's in
        ``tag_ready`` high would show 1000 and channel 2 on the             every cycle, valid or not. The root winner and the output
        tag bus in the level but the children's stale content in            buffer keep loading as frozen.
        the frozen RTL.
LP-2    Equivalence compares the netlist with the copy, and the    high     The lockstep comparison of the copy with the frozen RTL on   ``make lp-lockstep``,
        locked bench passes on any new enable held at 1, since              the bench's stimulus, every output in every cycle, as a      ``make lp-lockstep-bad``, the
        the copy then loads every cycle as the frozen RTL does.             make target and one of the level's own checks, seen to fail  level's sign-off (mutants)
        Neither says anything about the patch.                              on a patch that changes an output. A mutant that only
                                                                            widens an enable is left to the mutant check's proof.
LP-3    The calibration runs its windows back to back through the  medium   The read-modify-write stages and the hit count load with     ``make lp-lockstep``, the power
        workload, so a gate on "window running" is open in every            the sampled hit's valid, the sweep stages with the sweep,    estimate by bank
        cycle and saves nothing.                                            and the timeout counts stay behind the window gate. Every
                                                                            enable is taken from the next state.
LP-4    The locked bench's calibration race is timed for 8.51 ns   medium   The locked bench runs on the copy at 8.51 ns as one of the   ``make lp-bench-851``
        and goes unexercised at 8.0 ns (GR-2), and no other level           level's own checks.
        builds the copy.
LR-1    If the output registers took the root's winner on          high     No fault in the RTL: the output registers load only when a   ``make lp-lockstep`` (all runs,
        ``tag_ready`` whether valid or not, a middle node holding           buffered tag moves to them, and the buffer takes the root    both periods, 0 mismatches)
        its winner on an empty refill would put an old tag's time           only with ``root_valid``. The specification now says so. The
        on ``tag_time`` while ``tag_valid`` is 0, from the first            middle nodes keep loading as frozen, since they would save
        tag of a run.                                                       nothing.
LR-2    The rule's list left out the SRAM address compares. A held medium   Every compare checks its port's read enable                  ``make lp-lockstep``
        read address compared without its read enable would delay           (``lut_collision`` with ``read_valid``, ``lut_hold`` with
        a table access or a sweep write without bound.                      the lookup read, the skipped histogram read with
                                                                            ``stage2_valid``). Stated bank by bank.
LR-3    A counter's read register may reach the read word on an    medium   The read word loads at the end of every register access,     ``make lp-lockstep``
        access that is not a counter read (a write to a read-only           and the counter registers load in every cycle of every
        counter), where it would hold an old count.                         access, read or write. Stated.
LR-4    The lockstep comparison and the 8.51 ns runs stood outside medium   Both run in ``make lp-checks`` after the level's sign-off in ``make lp-checks``, CI
        sign-off and CI, with no pending key, and the plan did not          ``make signoff``, the lockstep comparison also in CI; a
        say how two designs with one set of module names build              failure stands in ``signoff/pending``; the frozen RTL's
        together.                                                           modules are renamed at build time.
LR-5    The gate count took the calibration's five new gates as    low      89 gates: five for each calibration unit in place of its     the level's synthesis (281
        four, and the plan did not say where every flop behind the          pipeline gate. The four stage gates hold exactly the flops   gates, 89 more than the grade)
        removed pipeline gates goes, nor that a sweep read sets             of the removed gate, the stage flags stay on ``core_clk``,
        ``stage1_valid``.                                                   and ``issue`` sets ``stage1_valid``. Stated.
LR-6    The figures did not reconcile: 3,210 bits against 3,218,   low      Recomputed from the per-instance table: 3,104 bits and       the power estimate after the
        the gated flop at 0.25 uW against the measured 0.32 uW,             15.12 mW without the middle nodes, 0.32 uW a gated flop,     clock tree; the level's
        the clock buffers at 12.4 mW against 10.5 mW, and 8.3               10.4 mW of clock buffers, 2,915 flops and 192 gates on       sign-off (power)
        flops a leaf where 2,915 flops hang on 464 leaves.                  464 leaves (1.83 uW a sink). Expected 20.5 mW.
LR-7    ``occupied``'s gate takes pop compared with write one      low      The class is restated with its arithmetic: about 0.5 ns      the level's runs (path classes,
        level earlier, not "one AND gate".                                  left of the grade's 0.94 ns.                                 routed sign-off)
LR-8    The judging rule gave no power threshold, no tree model    low      The estimate after the tree is judged, corrected by its      the level's runs
        at placement, and "nearly met" in place of the grade's              distance from sign-off on the grade, against 25.5 mW, with
        -0.12 ns.                                                           -0.12 ns at the global route.
LR-9    Two references pointed outside the specification.          low      Reasons given in place, with the design review's rows        this document
                                                                            cited by number.
======= ========================================================== ======== ============================================================ ================================

The review also worked cases that showed no fault: the counter read's timing (loads at the three edges
of the wait, the read word sampling the second), the valid chain from ``issue_valid`` to ``tag_valid``,
``tag_flag``'s readers, ``occupied`` on a pop with a write, the calibration's phases after a timeout,
an abandon and a sweep, resets at the minimum length, in mid-traffic and from a start in reset (the
deepest held chain is six stages against at least nine edges), the enables of the registered and TDC
classes at 8.0 ns, scan shift and capture through the gates, and the budget's arithmetic.

Spare cells and the metal-only change
-------------------------------------

The section Spare cells and a metal-only change of the specification was reviewed before the RTL
patch and the flow, from the requirements and the specification alone, working concrete cases with
their arithmetic. ME-1 to ME-4 were found while the job was planned. SR-1 to SR-8 are the review's
findings, and the specification and the interface description were corrected for each.

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
ME-1    Spare flops with their clock pins tied low stop the scan   high     Each group has its own clock gate on the ``core_clk`` net,   early sign-off of both levels
        stitch, whose walk from a clock pin ends on the tie cell.           with its flops on the gated clock, so the stitch takes them  (spares-3), ``make lp-checks``
        Left out of the chains they are 172 register clock pins             like any flop. The gate's enable follows ``scan_en`` with    and ``make compact-checks``
        that no clock reaches. Stitching a used flop in by metal            its test enable, closed in operation and open while          (scan shift), the changes'
        near the register block would put a ``core_clk`` flop at            shifting (run spares-1 showed that a timer takes an enable   sign-offs (frozen, crossings,
        chain 0's ``reg_clk`` end without a lockup latch.                   tied low as a stopped clock in shift mode too). The ECO      slack in shift mode)
                                                                            moves a used group's enable to the tie-high net, and no
                                                                            chain link or clock sink changes.
ME-2    A bit that only a core reset clears reports the first loss high     Write 1 to clear, and a drop counted in the cycle of the     ``+lost=clear``,
        after a reset alone, and re-arming it by ``core_rst_n``             clear or the cycle before leaves the bit set. Only           ``+lost=reset``
        disables every channel and loses the tags in flight.                ``tags_lost_q`` holds state, so the clear needs no long net.
ME-3    A grid under the lookup row alone leaves the pair band,    medium   The grid covers the south region, the pair band (three a     the levels' spare stage
        the west area and the tag strip without spares: pair 1's            column), the channels, the west area and the tag strip (two  (spares-3: 90 groups, largest
        queue drop strobe lies about 285 um and channel 0's stall           staggered columns), 90 groups.                               distance by area), the
        strobe 250 to 300 um from the nearest spare.                                                                                     changes' spares taken
ME-4    Tie repair gives every tied pin its own tie cell unless    medium   Each group has its own four tie-low and one tie-high cell,   the levels' spare stage and
        the tie net is kept, about 2,850 tie cells for 75 groups.           at most 8 loads each, and only the spares' tie nets are      ``make LEVEL-spares-check``
                                                                            kept out of tie repair.                                      (every stage to the final one)
SR-1    The plan left open how equivalence matches new registers   high     The ECO keeps the spares' names, and equivalence matches     the changes' sign-offs (equiv,
        that stand on spares under other names, how the structure           registers by function: in a trial on the level with spares   rtl, structure, crossings);
        check treats tied inputs and open outputs, and whether the          (spares-logic-1) structure, equiv, rtl and crossings passed  spares-logic-1
        clear adds a crossing.                                              with no entry. The clear's operands are the core's own
                                                                            ``core_clk`` copies of the access fields, so no crossing is
                                                                            added. Stated.
SR-2    Eight reorder strobes through three levels of spares from  medium   Each reorder register takes its eight strobes through one    the changes' timing report
        several groups and 250 um of wire could leave no slack at           group's OR8 (NOR3, NOR2, OR2, O21AI as a NOR2, NAND3) near   (``reorder_lost``)
        8.0 ns.                                                             the centre of its queues' counter gates. In the low-power
                                                                            level of release 1.3 the latest of those gates' enables
                                                                            arrives 1.12 ns before it is needed.
SR-3    A metal-only change needs the strobes and the read bit as  medium   The strobes are taken from the enables of the drop           ``eco/tags_lost/change.tcl``,
        nets of the base netlist, and no one was named to write             counters' clock gates, which every level keeps, and the read the changes' sign-offs (equiv)
        the change's gate netlist.                                          bit is joined at ``read_hold_q[1]``'s data pin. The change
                                                                            is written by hand from the spare types and proved by
                                                                            equivalence.
SR-4    The 98 um reach holds in the open grid only. The tag strip low      The tag strip has two staggered columns. Distances are       spares-3 (largest distance by
        with one column leaves 132 um, the pair band 107 um.                straight lines, and the largest ones are given by area.      area)
SR-5    Whether an even channel can be dropped at its pair queue   low      The even channels' ``QUEUE_DROPS`` are constant 0 in the     ``+lost=drops``
        was not stated.                                                     RTL, since the hit issued in a cycle frees its slot in that
                                                                            cycle. Stated.
SR-6    A bench holding only the four-cycle bound would pass a     low      The interface gives the exact two cycles, from which the     ``+lost=clear``
        bit set at d + 3, which breaks the read and clear rows.             race rows follow.                                            (single-drop alignment)
SR-7    The power figures were low: 0.39 mW for the spare gates    low      Corrected: about 19.5 mW expected for the low-power change.  signoff-lp-eco-2 (power)
        and 0.13 mW for the change, not 0.2 and under 0.1.
SR-8    ``STATUS`` was typed ``ro`` with a write-1-to-clear bit,   low      Typed ``rw1c``, and the citation given by title and          this document
        and the specification cited the interface by file name.             section.
======= ========================================================== ======== ============================================================ ================================

The review also worked cases that showed no fault: the 32 strobes, the two-cycle latency against
the four-cycle bound, a clear against a drop two cycles before (cleared), one cycle before or in the
same cycle (set), a read against a drop, a core reset in traffic and a read right after it, the read
crossing through ``read_hold_q``, the group's 23 cells and 352 um2, 31 tied-low pins against 32 tie
loads, the spare area (1.87% of the rows), long nets of about 2 mm with two or three repeaters, the
antenna limit of about 315 um of Metal2 a segment, hold with one delay cell a group, and scan shift
through the spare flops.

Single-port lookup derivative
-----------------------------

The section Single-port lookup derivative of the specification was reviewed before the RTL patch,
from the requirements, the specification and the kit's SRAM views, working the shared port, its
bounds and the budgets. The macro areas, the outline (2097.6 x 1048.8 um, 2,199,963 um2), the
histogram row's 1,759.8 um in a 2057 um core beside a 225 um tag strip, the two-cycle longest write
wait and a sweep of about 770 cycles under the dead-time rule, the single-port macro's clock to
output (6.14 to 6.39 ns) and its input setup and hold, scan shift with the enable held off, a core
reset during a held sweep write and keeping the histograms two-port were worked and found sound. The
rows and the south region's height were recomputed in the plan. SP-R1 to SP-R3 are the review's
findings. SP-4 was found when the first RTL patch ran the locked testbench, SP-5 by the mutants that
survived the level's sign-off, and SP-6 by bound runs after other host runs.

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
SP-R1   Channels 0 and 1 both hit every third cycle in one cycle,  high     A register access to the table waits until a running sweep   ``+sp=sweep`` (access during a
        as the rule allows, while channel 0 is swept: every free            of its pair ends, as in the frozen design. The bound forces  sweep at the peak rate);
        port cycle goes to a sweep write for about 770 cycles. A            a sweep write during a sweep and a register access only      ``make sp-port-check``
        bound that forced the waiting register access would take            outside one, and ``N`` is above the two-cycle longest wait   (never forced under the rule)
        a cycle that channel 1's hit needed after waiting one,              under the rule.
        and the hit would reach its reorder queue in 9 cycles
        against the limit of 8.
SP-R2   A ``LOOKUP`` write waits about 775 cycles behind a sweep   medium   The specification states how a waiting table access ends     ``+sp=resets``; the locked
        at the legal peak rate, and ``reg_rst_n`` is pulsed for             under either reset, from the core's own copies of address,   bench's cut table write
        its minimum length. The plan said neither whether the               data and write flag, and gives the longest access.           (``+test=dark``)
        access is still performed nor that the port's held
        registers, which have no reset, may be loaded for the
        next request meanwhile.
SP-R3   The locked bench never makes a sweep wait long, never      medium   The level's testbench patch adds checks only: a sweep under  ``+sp=sweep``, ``+sp=bound``,
        forces the bound and never meets a register write and a             peak-rate lookups against the longest sweep, a ``LOOKUP``    ``+sp=resets``, and the mutants
        sweep write on one word in this port's order, so mutants            read and write during it against the longest access and the  of the level's sign-off
        of that logic would survive it.                                     value that stays, hits that force the bound with the drops
                                                                            they add, and the resets of SP-R2.
SP-4    The first patch, with ``N`` at 3, failed the locked        high     A hit on the word of the hit issued before it is a repeat    the locked runs on the copy
        calibration, dark-channel and register runs. They drive             and takes that word from ``look_lut_fine``, whose gate       (signoff-sp-1, bench), and
        one channel in every cycle, so forced cycles left a                 holds it. A write to the word of the hit issued in its       ``make sp-port-check``
        backlog that dropped hits the locked model does not                 cycle waits and is not forced, as in the frozen design.
        expect, and a register write to the word that such a                ``N`` is 63, so such streams leave a waiting request a
        stream reads landed before the stream ended.                        repeat's cycle in nearly every case.
SP-5    The level's bound phase forced the bound in one pair drawn medium   ``+sp=bound`` forces the bound in all four pairs at once,    the level's draw (signoff-sp-3),
        from the run's seed, so a fault in the port of one pair             both the forced sweep, against its longest and earliest end, ``make sp-bound-bad``
        instance survived the bench whenever the draw chose                 and a forced read after each pair's sweep, against the
        another pair. Mutant 92 of the sign-off's draw (the wait            longest and shortest access. The bad-input case faults pair
        counter of pair 0 alone cleared to 32) survived release             0's counter only.
        1.5 this way.
SP-6    The ``+sp`` phases reset the core, which returns ``BOUND`` low      The phases set the bench's limit to 16 after their core      ``make sp-phases`` (36 runs)
        to 16, but left the bench's watermark limit at the host             reset. Each phase runs after every host run of the twelve.
        run's last ``BOUND``, so the bound phase failed correct
        tags after the traffic runs of seeds 3 and 5.
======= ========================================================== ======== ============================================================ ================================

After release 1.5.1
-------------------

DR-14 and DR-15 are faults of the RTL found after release 1.5.1. Each is given with its failing case,
and the RTL and the specification were changed as stated.

======= ========================================================== ======== ============================================================ ================================
Finding Failing case                                               Severity Fix                                                          Covered by
======= ========================================================== ======== ============================================================ ================================
DR-14   ``BOUND`` 25, ``OFFSET[0]`` -17 cycles and ``tag_ready``   high     While a hit captured before the pulse is in flight to the    ``+test=backpressure`` (its
        low over three epochs. At the third pulse channel 1's tag           queues, they keep their normal rules against the watermark   short drain: an older tag in
        (hit 10 cycles before the pulse) is in its queue, and               that the drain holds: a head below it is offered, and a tag  flight at the pulse, and a tag
        channel 0's older tag (hit 2 cycles before) is still in             that arrives below it is dropped as late. Only then is every in flight below the held
        flight. The drain offered channel 1's head at once, so              head offered whatever the watermark.                         watermark dropped as late)
        channel 0's older tag left after it.
DR-15   A ``core_rst_n`` assertion cleared the flops that decide   medium   The registers behind the lookup macros' pins have no         ``make macro-pins-check`` and
        the lookup macro's port B pins at once, asynchronously.             asynchronous reset. ``core_live`` samples the synchronized   ``make sp-macro-pins-check`` on
        Inside the macro's setup or hold window of an edge (slow            reset at every edge and gates port B's enables, and          every database's netlists,
        Liberty: ``B_WEN`` setup about 0.3 to 0.45 ns, hold 0.37            ``core_clear`` clears those registers at the next edge, so   failing on the netlist before
        ns) it could write an undefined word at an undefined                no pin moves between edges. In the single-port derivative    the repair
        address, such as a word of the other channel's table or             ``port_read`` and ``port_write`` clear at the first edge of
        the word of the last ``LOOKUP`` access.                             the reset, and address and data have no reset.
======= ========================================================== ======== ============================================================ ================================
