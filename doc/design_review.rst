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
