Schist-TTM interface
====================

This is what the neighbours of the block, the host and a testbench see at the ports and registers. The behaviour behind them is given in the specification.

Ports
-----

=============== ====== ===== ========== ==================================================================
Port            Dir    Width Clock      Function
=============== ====== ===== ========== ==================================================================
``core_clk``    in     1                core clock, 8.51 ns (8.0 ns in the 125 MHz grade), from the TDC front end
``core_rst_n``  in     1     async      core reset, active low
``tdc_valid``   in     8     core_clk   a hit on channel n in this cycle
``tdc_code``    in     64    core_clk   delay-line code of channel n in bits 8n+7 to 8n
``epoch``       in     1     core_clk   epoch pulse
``tag_valid``   out    1     core_clk   a tag is offered
``tag_ready``   in     1     core_clk   the sink takes the offered tag
``tag_time``    out    48    core_clk   tag time within its epoch, in 1/4096 of a cycle
``tag_channel`` out    3     core_clk   channel of the tag
``tag_flag``    out    1     core_clk   the tag lies inside the afterpulse window of its channel
``reg_clk``     in     1                register clock, 25 ns, asynchronous to core_clk
``reg_rst_n``   in     1     async      register port reset, active low
``reg_req``     in     1     reg_clk    request
``reg_write``   in     1     reg_clk    1 for a write, 0 for a read
``reg_addr``    in     12    reg_clk    word address
``reg_wdata``   in     32    reg_clk    write data
``reg_ack``     out    1     reg_clk    acknowledge
``reg_rdata``   out    32    reg_clk    read data, valid while ``reg_ack`` is 1 after a read
``test_mode``   in     1     static     test mode: reset synchronizers bypassed
``scan_en``     in     1     static     scan shift enable, also the clock gates' test enable
``scan_in``     in     8     shift      scan chain inputs
``scan_out``    out    8     shift      scan chain outputs
=============== ====== ===== ========== ==================================================================

In functional mode ``test_mode`` and ``scan_en`` are 0.

TDC channels
------------

At every rising edge of ``core_clk`` the block samples ``tdc_valid``, ``tdc_code`` and ``epoch``. A 1 on ``tdc_valid[n]`` is one hit of channel n with the code on ``tdc_code[8n+7:8n]``. A 1 on ``epoch`` starts a new epoch at that edge, and hits sampled at the same edge are the first of the new epoch, at count 0.

The front end keeps to these rules, on which the stated behaviour depends:

* A channel has at most one hit in three cycles (the detector's dead time). Closer hits are still handled: they are judged against the dead time, and a pair queue overrun is dropped and counted.
* Epoch pulses are at least 512 cycles apart.
* The traffic envelope and offset range of the specification hold where no late or overflow drop is wanted.

Tag stream
----------

A tag is transferred at a rising edge of ``core_clk`` at which ``tag_valid`` and ``tag_ready`` are both 1. ``tag_valid`` never falls without a transfer, and ``tag_time``, ``tag_channel`` and ``tag_flag`` are stable while ``tag_valid`` is 1 and ``tag_ready`` is 0. ``tag_ready`` may change in any cycle and need not wait for ``tag_valid``. With ``tag_ready`` held at 1 the block can transfer a tag at every edge.

The tags leave in order of epoch, then ``tag_time``, then ``tag_channel``. ``tag_time`` restarts near 0 after each epoch start. A tag from a channel with a positive offset may carry a time beyond the length of its epoch and still precede the first tag of the next epoch.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``. These must stay stable until ``reg_ack`` rises.
#. The block raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` is valid from that edge while ``reg_ack`` is 1.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host may raise the next request at the edge after it sees ``reg_ack`` low.

A request raised while ``reg_ack`` is still 1 from the previous access is not taken until ``reg_ack`` falls. Every address is acknowledged, and an unmapped address reads 0 and ignores writes. An access to a register takes 5 to 11 ``reg_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack``. A table access can take longer, up to the end of a sweep (about 270 ``core_clk`` cycles).

Registers
---------

Addresses are word addresses. Fields not listed read 0 and ignore writes.

======== ====================== ==== ========== ==============================================================================================================
Address  Name                   Type Reset      Fields
======== ====================== ==== ========== ==============================================================================================================
0x000    ``CONTROL``            rw   0x00000000 [7:0] ``CHANNEL_ENABLE``, one bit a channel; [8] ``CAL_ENABLE``
0x001    ``BOUND``              rw   0x00000010 [5:0] disorder bound in cycles
0x002    ``DEAD_TIME``          rw   0x00000000 [19:0] dead-time window in fine units
0x003    ``AFTERPULSE``         rw   0x00000000 [19:0] afterpulse window in fine units
0x004    ``CAL_TIMEOUT``        rw   0x00000400 [15:0] a window ends after ``(CAL_TIMEOUT + 1) * 1024`` cycles
0x005    ``TABLE_SELECT``       rw   0x00000000 [7:0] channel n uses its lookup table; set by each sweep
0x006    ``STATUS``             rw1c 0x00000000 [0] ``DRAINING``; [1] ``TAGS_LOST``, write 1 to clear; [9:8] epoch sequence at the capture registers
0x008+p  ``PAIR_COUNT[p]``      ro   0x00000000 [15:0] ``SWEEPS``, [31:16] ``TIMEOUTS`` of pair p (0 to 3)
0x010+n  ``OFFSET[n]``          rw   0x00000000 [19:0] signed offset of channel n in fine units
0x020+8n ``ACCEPTED[n]``        ro   0x00000000 [31:0] tags accepted by the tagger, flagged ones included
0x021+8n ``DEAD_TIME_DROPS[n]`` ro   0x00000000 [31:0] hits dropped inside the dead time
0x022+8n ``FLAGGED[n]``         ro   0x00000000 [31:0] tags accepted with the afterpulse flag
0x023+8n ``LATE_DROPS[n]``      ro   0x00000000 [15:0] tags dropped at the reorder queue as late
0x024+8n ``OVERFLOW_DROPS[n]``  ro   0x00000000 [15:0] tags dropped at a full reorder queue
0x025+8n ``QUEUE_DROPS[n]``     ro   0x00000000 [15:0] hits dropped at a full pair queue
0x026+8n ``STALL_DROPS[n]``     ro   0x00000000 [15:0] hits dropped while draining after an output stall
0x400    ``HISTOGRAM``          ro   kept       bins, address ``0x400 + 256p + k``: [15:0] count of bin k of pair p
0x800    ``LOOKUP``             rw   kept       words, address ``0x800 + 512p + 256c + code``: [15:0], of which [11:0] is the fine time of channel c of pair p
======== ====================== ==== ========== ==============================================================================================================

``STATUS`` is read-only but for bit 1, which a write of 1 clears (rw1c). n is a channel (0 to 7), p a pair (0 to 3) and c a channel of a pair (0 for the even one, 1 for the odd one). The counters count from 0 after a core reset and wrap around. Nothing clears them but a core reset. ``BOUND`` takes any value from 0 to 63. ``OFFSET[n]`` takes a write only while ``CHANNEL_ENABLE[n]`` is 0; a write to it while the channel is enabled is acknowledged and ignored. ``HISTOGRAM`` ignores writes, and its content is defined only after the clear pass that follows a core reset. ``LOOKUP`` words are stored as written, all 16 bits, and a sweep writes bits 15 to 12 as 0.

``STATUS.TAGS_LOST`` is 1 once a hit or tag has been lost since it was last cleared. A drop counted in ``QUEUE_DROPS[n]``, ``LATE_DROPS[n]``, ``OVERFLOW_DROPS[n]`` or ``STALL_DROPS[n]`` of any channel sets it, and a drop counted in ``DEAD_TIME_DROPS[n]`` does not. The bit is 1 from the second ``core_clk`` cycle after the cycle in which the drop is counted. The requirement on it is four cycles, and the outcomes of a clear or a read near a drop below follow from the exact two. A core reset clears it. A register write to ``STATUS`` with bit 1 set clears it in the cycle in which the write lands, which is the last cycle of the access, in which a read also takes its data. A write with bit 1 at 0 leaves it as it is, and the other fields of ``STATUS`` ignore writes. The bit exists in the revision that takes the metal-only change (specification, section Spare cells and a metal-only change). In the databases of releases 1.0 to 1.3 it reads 0 and ignores writes.

Requests that meet
------------------

Where two requests meet on one address or resource the outcome is as follows.

============================================= ==========================================================
Case                                          Outcome
============================================= ==========================================================
sweep writes the lookup word that a hit reads the hit gets the old word, and the write follows a cycle
in the same cycle                             later; a hit during a sweep sees the old or the new word
register write to a ``LOOKUP`` word during a  the register write waits until the sweep ends, so its
sweep of that channel                         value is the one that stays
register read of ``LOOKUP`` or ``HISTOGRAM``  served in a cycle in which port B is free; during a sweep
                                              of the pair it waits until the sweep ends
register read of a ``HISTOGRAM`` bin during a the count at some cycle of the window; the order with
window                                        concurrent hits is free
sweep completes in the cycle in which a write the sweep's bit is set after the write, so it reads 1
to ``TABLE_SELECT`` lands
write to ``CONTROL`` that disables a channel  hits at the edge after the write are ignored; hits
                                              already captured complete, judged with or without the
                                              channel's last tag; a sweep of that channel in progress
                                              completes, as for a write that clears ``CAL_ENABLE``
write to ``CONTROL`` that clears              the window in progress is abandoned and a clear pass
``CAL_ENABLE``                                follows; a sweep in progress completes
write to ``BOUND``                            the watermark takes targets with the new bound from the
                                              next cycle and never moves back
write to ``DEAD_TIME`` or ``AFTERPULSE``      applies to each hit judged after the write lands
write to ``OFFSET[n]`` with the channel       ignored
enabled
write of 1 to ``TAGS_LOST`` and a drop        the bit is 1 after the write if the drop is counted in
counted near the cycle in which it lands      the cycle in which the write lands or in the cycle
                                              before it, and 0 if the drop is counted two or more
                                              cycles before and no later drop follows
core reset while drops are being counted      the bit is 0 after the reset; a ``STATUS`` read
                                              requested in the first cycle after the reset ends
                                              returns 0 in bit 1, since the reset disables every
                                              channel
read of ``STATUS`` and a drop counted near    the read returns 1 if the drop is counted two or more
the cycle in which the read takes its data    cycles before the read takes its data, and 0 if it is
                                              counted in that cycle or the one before and the bit was
                                              clear
two hits of one pair in one cycle             channel 0 of the pair is looked up first
equal tag times on two channels               the lower channel leaves first
register access while ``core_rst_n`` is       waits, and is performed after the core leaves reset
asserted
request in flight when ``core_rst_n``         performed after the reset unless the core's acknowledge
asserts                                       had already reached the port, in which case it is
                                              acknowledged with the data read before the reset and a
                                              write done before the reset is cleared by it; a write
                                              whose acknowledge was cleared on its way is performed
                                              again after the reset and stands
request in flight when ``reg_rst_n`` asserts  ``reg_ack`` stays 0; a write the core had received may
                                              still land
request withdrawn by ``reg_rst_n`` while      not performed
``core_rst_n`` is asserted
request in the first cycle after a reset ends taken at once by the port; performed once the core has
                                              left reset and has returned any earlier acknowledge to 0
============================================= ==========================================================

Resets
------

================ ============== ======================================================================
Reset            Minimum length While asserted
================ ============== ======================================================================
``core_rst_n``   8 ``core_clk`` ``tag_valid`` is 0, TDC inputs ignored, register requests wait
                 cycles
``reg_rst_n``    4 ``reg_clk``  ``reg_ack`` is 0 and no request is taken; the core keeps running
                 cycles
================ ============== ======================================================================

After ``core_rst_n`` ends, the first epoch starts within three ``core_clk`` cycles, and each pair's histogram clear pass takes 256 cycles before its first window can start.

A core reset keeps the ``LOOKUP`` words. The asserting reset moves no pin of a lookup macro between clock edges, so the first ``core_clk`` edge after the assertion performs only the operation already decided (a sweep write of its own word, or a ``LOOKUP`` access that was requested), and no later edge of the reset writes a word.

Single-port lookup derivative
-----------------------------

``schist_ttm_sp`` has the ports, registers and reset behaviour above, ``STATUS.TAGS_LOST`` included, with its lookup tables in single-port macros (specification, section Single-port lookup derivative). While the dead-time rule holds, the tag stream is that of the other levels in every cycle but for the sweeps' timing. A sweep takes longer by the cycles in which its writes wait for lookups, and with it the channel's ``TABLE_SELECT`` bit, the pair's ``SWEEPS`` count and the next window start later. A ``LOOKUP`` access takes one more ``core_clk`` cycle and waits for lookups. A table access can take up to 781 ``core_clk`` cycles (6.65 us) from the cycle in which the core takes it while the dead-time rule holds, and up to 16,519 (140.6 us) where hits in consecutive cycles break it, plus the 5 to 11 ``reg_clk`` cycles of the handshake. Where the rule is broken, a forced port cycle can also add drops at the pair queue of either channel of a pair, counted in ``QUEUE_DROPS[n]`` of the even channel too. These rows replace or add to those of the table of requests that meet:

============================================= ==========================================================
Case                                          Outcome in ``schist_ttm_sp``
============================================= ==========================================================
sweep write and a hit lookup in the same      the lookup takes the port and the write waits; a hit
cycle of one pair                             issued in or before the cycle in which the write is
                                              decided gets the old word and one issued after it the new
                                              word
sweep write or register write to the word     waits for as long as hits on that word are issued in
that hits look up in consecutive cycles       consecutive cycles, and is never forced meanwhile
register write to a ``LOOKUP`` word during a  the register write waits until the sweep ends, so its
sweep of that channel                         value is the one that stays
register read or write of ``LOOKUP`` outside  served in a cycle in which no lookup of the pair takes the
a sweep                                       port; after 63 cycles of waiting it is served at once, and
                                              a queue head that needs the port waits that cycle
register access to ``LOOKUP`` during a sweep  waits until the sweep ends and is never forced during it;
of the pair                                   its 63 cycles of waiting count from the sweep's end
sweep write that has waited 63 cycles         performed in the next cycle; a queue head that needs the
                                              port waits that cycle, and a hit that finds the queue full
                                              is dropped and counted, channel 1 of the pair before
                                              channel 0
table access waiting when ``reg_rst_n``       ``reg_ack`` stays 0; the access is still performed from the
asserts                                       core's own copies of address, data and write flag, and the
                                              core takes the next request after it
table access waiting when ``core_rst_n``      performed only if its port cycle has begun when the
asserts                                       reset asserts, since the port registers clear at the
                                              first edge of the reset; the request still held by the
                                              register port is taken again after the reset
============================================= ==========================================================
