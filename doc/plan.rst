Schist-TTM specification
========================

Schist-TTM calibrates and merges the photon time tags of the discrete-variable QKD receiver. The receiver's four polarization outputs each land on a two-pixel superconducting detector, and the abutting tapped-delay-line TDC front end delivers one channel per pixel. Eight channels arrive on the north edge of the block. Each hit is given a calibrated fine time, a skew offset and a dead-time and afterpulse verdict, and the accepted hits leave the block as one time-ordered stream of 48-bit tags on the same edge, towards the sifting block.

The block is implemented flat on IHP SG13G2. It runs on ``core_clk`` at 8.51 ns (117.5 MHz, one eighth of the 940 MHz pulse rate of the source) and has a register port on ``reg_clk`` at 25 ns, asynchronous to the core. Eight two-port SRAM macros hold the calibration histograms and lookup tables. The ports and registers are given in the interface description, which is part of this specification.

Units
-----

================= ===================== ======= =====================================================================
Unit              Module                Copies  Content
================= ===================== ======= =====================================================================
Capture           ``ttm_capture``       1       input registers, 36-bit coarse counter, epoch sequence and lengths
Pair front end    ``ttm_pair``          4       pair queue, lookup read, histogram update, calibration sweep
Tagger            ``ttm_tagger``        8       offset addition, dead-time drop, afterpulse flag, last tag, counters
Reorder queue     ``ttm_reorder_queue`` 8       ``REORDER_DEPTH`` entries, late and overflow drops
Merge tree        ``ttm_merge_tree``    1       seven compare-select nodes, watermark, stall drain, output buffer
Register file     ``ttm_registers``     1       control, configuration, counter reads, table access (core_clk)
Register port     ``ttm_register_port`` 1       request and acknowledge port and the crossing to the core (reg_clk)
Wrappers          ``ttm_sram_hist``,            the only modules that instantiate kit cells or macros
                  ``ttm_sram_lut``,
                  ``ttm_clock_gate``,
                  ``ttm_sync``,
                  ``ttm_reset_sync``
================= ===================== ======= =====================================================================

Pair p (0 to 3) serves channels 2p and 2p+1. Within a pair the even channel is called channel 0 of the pair and the odd one channel 1.

Time base
---------

Time is counted in fine units of 1/4096 of a ``core_clk`` period (2.078 ps at 8.51 ns). A tag time is a 48-bit number ``coarse * 4096 + fine``, where ``coarse`` is the 36-bit cycle count since the start of the epoch and ``fine`` is the 12-bit calibrated position of the hit within the cycle.

Epochs
~~~~~~

The chip's epoch pulse (``epoch``) and a wrap of the coarse counter both start a new epoch. ``epoch`` is sampled at every rising edge of ``core_clk``, like the TDC channels. A sample of 1 starts a new epoch at that edge: hits sampled at the same edge belong to the new epoch and have coarse count 0. A wrap from 2^36 - 1 to 0 starts a new epoch in the same way.

Each epoch carries a two-bit sequence number, which advances by one (modulo 4) at each new epoch. After a core reset the first epoch has sequence 0 and its count starts at 0 in the first cycle after the reset synchronizer releases (``epoch`` should be pulsed before traffic if the host needs a known origin).

The length ``E`` of an epoch is its number of cycles: its last count plus one, or 2^36 after a wrap. Capture keeps the length of the last two ended epochs, indexed by the parity of the sequence number of the epoch that followed each, so a hit in flight across a pulse still finds the length that belongs to it. The epoch before the first epoch after reset has length 0.

Epoch pulses must be at least 512 cycles apart (4.36 us). Only the first epoch after a core reset may be shorter. The rules below rely on it: a tag can be moved back by at most one epoch, a last tag that is two or more epochs old can never be inside a dead-time or afterpulse window, and the watermark never trails the capture time by more than one epoch in normal operation.

Pipeline
--------

A hit reaches its reorder queue seven cycles after it is sampled if it does not wait in its pair queue, and eight cycles after if it waits, against a limit of eight.

===== ================================================================== =============
Cycle Stage                                                              Place
===== ================================================================== =============
1     input registers; the coarse count and the sequence are taken with  pair band
      the code
2     pair queue; address register of the lookup SRAM's read port        pair band
3     SRAM read; ``A_DOUT`` is registered at the macro with no logic in  pair band
      between
4     tag: ``{coarse, fine} + offset``, previous-epoch correction        south region
5     difference from the last tag, drop or flag, counters               south region
6     transport register towards the merge region                        south region
7     reorder queue write                                                merge region
===== ================================================================== =============

Capture
-------

The capture unit registers ``tdc_valid``, ``tdc_code`` and ``epoch`` at every edge. A channel whose bit in ``CHANNEL_ENABLE`` is 0 is ignored at the input: its hits are not sampled, looked up, tagged or counted. While the merge tree drains after an output stall (see Output stall across epochs), the hits of enabled channels are dropped at the input and counted in that channel's ``STALL_DROPS``, and are not sampled by the histogram either.

Pair front end
--------------

Pair queue
~~~~~~~~~~

The two channels of a pair share the read port of their lookup SRAM. In every cycle the pair takes the hits of its two channels from the capture registers, channel 0 of the pair ahead of channel 1, behind any hits already waiting, and issues the oldest one to the lookup read port. Up to three hits can wait. A hit that finds three hits waiting is dropped and counted in its channel's ``QUEUE_DROPS``.

Detector dead time limits each channel to one hit in three cycles, so under that rule at most one hit ever waits and a hit waits at most one cycle. The queue and its drop count exist for double hits that break the rule.

Lookup
~~~~~~

The lookup SRAM of pair p holds 512 words of 16 bits. Word ``{c, code}`` (channel c of the pair in the top address bit, the 8-bit code below) holds the calibrated fine time of that code in its low 12 bits. The word is read on port A and registered at the macro. The fine time of a hit is:

* the table word's bits 11 to 0 when the channel's bit in ``TABLE_SELECT`` is 1 at the time of the read,
* the linear value ``code * 16 + 8`` otherwise.

``TABLE_SELECT`` is 0 after a core reset and is set by the end of each sweep, so until a channel's first sweep completes its fine time is the linear value, and uninitialized SRAM contents never reach a tag. Software may also write ``TABLE_SELECT`` to use or stop using a table that it loaded through the register port.

Calibration
~~~~~~~~~~~

Each pair calibrates by code density: random photon hits fill the delay line evenly, so the share of hits that land on a code is the width of its bin. A pair calibrates one channel at a time, in windows of 65,536 sampled hits, alternating between its two channels.

The calibration sequencer of a pair has four states:

* Clear. Every bin of the histogram is set to zero. A clear pass runs after a core reset (whatever ``CAL_ENABLE`` says), after a window that timed out and after a window that was abandoned.
* Idle. When ``CAL_ENABLE`` is 1 and at least one channel of the pair is enabled, the next window starts. The first window after reset is for channel 0 of the pair, if it is enabled.
* Window. Every hit of the channel under calibration that the capture registers hold is sampled, and the bin of its code is incremented. The histogram SRAM is read on port A and the bin written back two cycles later on port B. A write-back still in flight is forwarded when the same bin is read again, so every sampled hit counts exactly once even when double hits arrive one or two cycles apart. A bin saturates at 65,535. The window ends in one of three ways:

  - after its 65,536th sampled hit, which starts the sweep,
  - when it has lasted ``(CAL_TIMEOUT + 1) * 1024`` cycles, which counts in the pair's ``TIMEOUTS`` and starts a clear pass with no sweep,
  - when its channel is disabled or ``CAL_ENABLE`` is cleared, which abandons it and starts a clear pass with no sweep.

  A window abandoned in the cycle in which it would time out is not counted in ``TIMEOUTS``. A new value of ``CAL_TIMEOUT`` applies to the running window, which then ends at the first multiple of 1,024 cycles of its length that is at least ``(CAL_TIMEOUT + 1) * 1024``.

* Sweep. The bins are read in order from 0 to 255 on port A. With ``S`` the sum of the bins before bin k and ``n`` the count of bin k, the fine time written to table word ``{c, k}`` on port B is::

      min(4095, floor((S + floor(n / 2)) / 16))

  which is the centre of the bin on a scale of 4096. Each bin is cleared on port B after it is read. When the last word is written, the channel's ``TABLE_SELECT`` bit is set and the pair's ``SWEEPS`` count advances.

A window that ends without a sweep leaves the channel's table and ``TABLE_SELECT`` bit unchanged. After a window of channel c ends for any reason, the next window is for the other channel of the pair if that channel is enabled when the window starts, otherwise for c again if it is still enabled, so a dark or disabled channel never stalls its partner. The clear pass after a timeout keeps the dark channel's counts out of its partner's table.

Memory ports and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ============================== ==========================================
Macro               Port A                         Port B
=================== ============================== ==========================================
histogram, 256x16   histogram read, sweep read     write-back, sweep clear, clear pass,
                                                   register read
lookup, 512x16      hit lookup                     sweep write, register read and write
=================== ============================== ==========================================

The macros have no conflict handling between their ports. A port B write is held, one cycle at a time, for as long as its address equals the address that port A reads in the same cycle. So a lookup during a sweep reads either the old or the new word, never an undefined one. A histogram read of a bin whose write-back is due in the same cycle is not issued at all, because the forwarded value replaces it. The kit's simulation model returns the old word on a collision, so the SRAM wrappers assert that no cycle reads and writes one address.

Port B serves the sequencer first. A register access to a table is served in a cycle in which the sequencer does not use port B and its address does not collide with port A. During a sweep a register access to the lookup table therefore waits until the sweep ends, and a register write to a word that the sweep writes lands after the sweep's value.

The BIST inputs of the macros are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet requires. While ``test_mode`` and ``scan_en`` are both 1, the wrappers hold the memory enables off, so shifting never writes a macro.

Tagger
------

Tag
~~~

In cycle 4 the tagger adds the channel's signed 20-bit ``OFFSET`` (in fine units, -524,288 to 524,287, about +-128 cycles) to ``{coarse, fine}``:

* If the sum is 0 or more, the tag time is the sum modulo 2^48 and the tag belongs to the hit's epoch.
* If the sum is negative, the hit belongs to the previous epoch, and its tag time is ``E * 4096 + sum``, where ``E`` is the length of that previous epoch. Its sequence number is the hit's minus one.

A negative sum in the first epoch after a core reset has no previous epoch (``E`` is 0). Its tag is older than the watermark by construction and is dropped as late at the reorder queue.

Offsets are normally set so that the largest is 0. A positive offset is accepted. A tag from the end of an epoch whose positive offset carries it past the epoch's length stays in its own epoch, so it leaves after every tag of that epoch and before every tag of the next one. ``OFFSET`` of a channel can only be written while the channel is disabled (a write to it while the channel is enabled is ignored), so the offset of a channel is constant while it produces tags, and each reorder queue receives its tags in time order.

Dead time and afterpulses
~~~~~~~~~~~~~~~~~~~~~~~~~

Each tagger keeps the last tag that it accepted (time and epoch). A new tag is compared with it in cycle 5:

* In the same epoch the difference is ``time - last``.
* One epoch later it is ``time + E * 4096 - last``, with ``E`` the length of the last tag's epoch.
* Two or more epochs later, or with no last tag, there is no difference and the tag is accepted without a flag. Because epochs last at least 512 cycles and both windows are shorter than 256 cycles, this is the same verdict that the true difference would give. The last tag is forgotten at the second epoch start after its own epoch, so a channel that is quiet for four epochs never meets its old tag again through the wrap of the two-bit sequence. If the first epoch after a core reset is shorter than 512 cycles, a last tag from it can be forgotten before a close hit that was moved back into it is judged, and that hit is then accepted without a verdict.

With the difference ``d`` (at least 1, since a channel has at most one hit a cycle):

* ``d < DEAD_TIME``: the hit is dropped and counted in ``DEAD_TIME_DROPS``. The last tag is kept.
* otherwise ``d < AFTERPULSE``: the tag is accepted with its flag set and counted in ``ACCEPTED`` and ``FLAGGED``.
* otherwise the tag is accepted without a flag and counted in ``ACCEPTED``.

An accepted tag becomes the last tag. Both windows are 20-bit numbers of fine units (up to 256 cycles, 2.18 us), and 0 turns a window off. The last tag is forgotten after a core reset and while the channel is disabled. New values of ``DEAD_TIME`` and ``AFTERPULSE`` apply to the hits that reach cycle 5 after the write.

Reorder queues and watermark
----------------------------

Sort key
~~~~~~~~

The stream is ordered by a key of three parts: the epoch sequence number, compared modulo 4, then the 48-bit time, then the channel number. Of two sequence numbers ``a`` and ``b``, ``a`` is older when ``(b - a) mod 4`` is 1 or 2. All tags that the block holds at once lie within two consecutive epochs (see Output stall across epochs), so the comparison is always consistent.

Watermark
~~~~~~~~~

The watermark ``W`` is a key made of an epoch sequence number and a coarse count. In every cycle a target is formed from the capture registers: the count ``BOUND`` cycles ago, with its sequence number. When the current count is smaller than ``BOUND``, the target lies in the previous epoch, at ``E + count - BOUND``. The watermark takes the target one cycle later if the target is larger, so it never moves back. Raising ``BOUND`` in traffic therefore only holds the watermark until the target passes it again, and lowering ``BOUND`` moves it forward at once. After a core reset ``W`` is count 0 of epoch 0. ``BOUND`` is a 6-bit register with reset value 16.

A tag is below the watermark when its sequence number is older than the watermark's, or equal with ``time < W.count * 4096``.

Queue
~~~~~

Each channel has a reorder queue of ``REORDER_DEPTH`` entries, which holds its tags in arrival order, and so in time order. A tag arriving in cycle 7:

* is dropped and counted in ``LATE_DROPS`` when it is already below the watermark, because the merge tree may have released younger tags,
* otherwise is dropped and counted in ``OVERFLOW_DROPS`` when the queue is full and its head does not leave in the same cycle,
* otherwise is stored.

The head of a queue is offered to the merge tree once it is below the watermark.

Merge tree and output
---------------------

The merge tree has four, two and one compare-select nodes above the eight queue heads, and every node holds a registered winner. In one cycle a node compares the keys of its two children, takes the older one when it is empty or its own winner is being taken, and pops that child, which refills itself from its own children in the same cycle. Ties in time go to the lower channel. One tag per cycle can leave the root.

The root feeds a two-entry output buffer. ``tag_ready`` enables the buffer's output registers directly, and these drive the tag ports. The root sees only the buffer's registered free flag, so one tag leaves per cycle with ``tag_ready`` high (117.5 M tags/s) and no path from a port enters the tree's loop.

The output stream is in key order. A tag that reached its queue without being late is never overtaken by a younger one, because a head is only offered below the watermark, and every tag below the watermark is already in a queue.

Output stall across epochs
~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``tag_ready`` stays low long enough, stored tags could grow so old that the two-bit epoch sequence wraps onto them. To avoid this the block drains:

* Drain starts at an epoch pulse if any stored tag (a queue head, a tree node, the output buffer or the output registers) is from two epochs before the new one, judged on the stored tags of the cycle before the pulse. The hits sampled with that pulse are the first to be dropped.
* While draining, the hits of enabled channels are dropped at the input and counted in ``STALL_DROPS``, the watermark holds and ``STATUS.DRAINING`` is 1. As long as a hit captured before the pulse is in flight from capture to the queues, the queues keep their normal rules against the held watermark: a head below it is offered, and a tag that reaches its queue below it is dropped as late and counted in ``LATE_DROPS``. Once no such hit is in flight, every queue head is offered whatever the watermark, and no tag is late. The tags in flight at the pulse therefore leave in key order too.
* Drain ends in the first cycle in which no hit is in flight from capture to the queues and the queues, the tree, the output buffer and the output registers are empty. The watermark then takes the target of that cycle, and hits are taken again from the edge that ends that cycle.

The stored tags leave in order as soon as ``tag_ready`` allows. In normal operation a tag is stored for at most ``BOUND`` plus about 20 cycles, far less than the 512-cycle minimum epoch, so drain is only entered after a long stall.

Operating range and queue depth
-------------------------------

The merge must release each tag late enough that every older tag has reached its queue, and early enough that the queues do not overflow. Let the offsets of the enabled channels lie between ``-o`` and ``+p`` cycles (``o``, ``p`` at least 0; normally ``p`` is 0).

No late drops
  A tag reaches its queue 7 or 8 cycles after its hit was captured at count ``c``, and is compared there with the watermark set by the target of count ``c + 4 - BOUND``, or ``c + 5 - BOUND`` if the hit waited in its pair queue. A tag with offset ``-o`` is therefore never late when ``BOUND >= o + 8``, which leaves three cycles of margin.

No overflow
  A tag with offset ``+p`` is below the watermark at the latest ``BOUND + p + 2`` cycles after capture, and its queue offers it one cycle later, because a queue registers the eligibility of its head. That is ``BOUND + p - 4`` cycles after it was stored. Under the traffic envelope below it then waits at most 7 more cycles for the tree, so it stays in its queue for at most ``BOUND + p + 4`` cycles. A tag that arrives finds the tags of the previous ``BOUND + p + 4`` cycles still stored, at most ``floor((BOUND + p + 4) / 3)`` of them at one hit in three cycles, and needs one more entry. The rule is therefore ``BOUND + p <= 3 * REORDER_DEPTH - 5``. A queue that is full still takes a tag in a cycle in which its head leaves.

Traffic envelope
  Each channel has at most one hit in three cycles, and in any ``L`` consecutive cycles of tag time the block receives at most ``L + 7`` hits. The tree releases one tag per cycle, so a tag then waits at most 7 cycles behind older eligible tags. A source whose bursts rise at most eight hits above an average of one hit per cycle keeps to it, which leaves margin over the required 100 M hits/s (0.85 hits per cycle). The occupancy rule in the first plan of this block left this wait out.

================= ===================== ================================== ============================
``REORDER_DEPTH`` largest ``BOUND + p`` largest offset spread ``o + p``      ``BOUND`` at a spread of 17
================= ===================== ================================== ============================
8                 19                    11 cycles (94 ns)                  not reachable
10                25                    17 cycles (145 ns)                 25
11                28                    20 cycles (170 ns)                 25 to 28
12                31                    23 cycles (196 ns)                 25 to 31
================= ===================== ================================== ============================

The operating range of the block is an offset spread of up to 17 cycles (145 ns), which covers the skew of the detector cables and readout with margin. It needs a depth of at least 10. ``REORDER_DEPTH`` is 10, chosen within 10 to 12 from the cell count at the first synthesis (see Size). At depth 10 the block runs with ``BOUND`` from ``o + p + 8`` to ``25 - p``, which at the full spread of 17 cycles leaves exactly one value, 25. Outside that range late and overflow drops are counted, and the output stays in order.

Register port and clock crossing
--------------------------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid for a read), the host lowers ``reg_req`` and the block lowers ``reg_ack``. The register file itself runs on ``core_clk``.

The request crosses to ``core_clk`` as a level through a two-flop synchronizer, with the write flag, address and write data held stable in ``reg_clk`` registers since the request was raised. The core performs the access, loads the read data into a holding register and raises its acknowledge level, which crosses back through a two-flop synchronizer. Each side starts a new request only when it sees the other side's level low, so the handshake returns to idle on both sides before the next access. Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one destination period.

Only the request and acknowledge flops of the crossing carry a reset. The held address, write data, write flag and read data carry none, so a reset of one side in mid-transfer never changes what the other side samples.

A register access takes 5 ``reg_clk`` cycles from request to acknowledge at the functional clocks. Table accesses wait for the SRAM's port B as described above.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-flop synchronizer in its own domain. In test mode (``test_mode`` at 1) the synchronizers are bypassed and the reset pins act directly.

``core_rst_n``
  Clears every core register with an asynchronous reset at once: the capture registers, the pair queues and sequencers, the taggers' last tags and counters, the reorder queues, the tree, the output registers, the watermark, the configuration registers (to their reset values) and the core side of the crossing. ``tag_valid`` is 0 and the TDC inputs are ignored while the reset is asserted. The SRAM contents are kept, but ``TABLE_SELECT`` is 0, and the histograms get a clear pass after the release. The register port keeps running: a request waits without acknowledge until the core leaves reset, and is then performed. A request whose acknowledge had already reached the port when the reset asserted is acknowledged with the data it read, and a write that it had performed is then cleared by the reset like every other register. If the reset clears the acknowledge before the port has seen it, the core performs the request again after the reset, so such a write lands twice and stands.

  The registers from which the lookup macros' pins are decoded are the exception and have no asynchronous reset. They are the calibration's ``state``, ``channel``, ``pass_bin`` and ``fine_count``, the pair's ``read_valid``, ``access_read`` and ``access_ack``, and the register block's table requests (``table_req_q``). The register ``core_live`` at the top, which has no reset, samples the synchronized core reset at every edge, and the lookup macros' port B enables (read and write) are ANDed with it. The port is therefore held off from the first edge at which the reset is low, and ``core_clear`` (reset low and ``core_live`` low) clears those registers at the next edge, all on the decision of one register. They leave reset at the same edge as the rest of the core, so the core runs out of reset cycle for cycle as if they were reset asynchronously. An asserting core reset thus moves no lookup macro pin between clock edges. The first edge after the assertion performs the operation already decided (a sweep write of its own word, or a register access that was requested), and no later edge writes a word. The histograms' port B pins are not gated in this way, because the clear pass after every core reset writes each histogram word. In test mode ``core_live`` samples the reset pin directly, since the synchronizer is bypassed.

``reg_rst_n``
  Clears the register port's handshake state. ``reg_ack`` is 0 while the reset is asserted and no request is taken. The core keeps running. A write that the core had already received when the reset asserted may still land, and a read in flight is discarded. After the release the port accepts a request once the core's acknowledge of any earlier request has returned to 0.

Every flop with an asynchronous reset clears at the assertion, the registers behind the lookup macros' pins clear at the second edge after it, and each synchronizer stage of the release path must then see the reset for at least two edges. ``reg_rst_n`` must therefore be held for at least four ``reg_clk`` cycles (100 ns). ``core_rst_n`` must be held for at least eight ``core_clk`` cycles (68 ns), which is longer for a reason of the crossing: when the port has already taken the acknowledge of a request, it lowers its request up to two ``reg_clk`` periods later, and the crossing adds up to one ``core_clk`` period. Held for 68 ns and released through two synchronizer edges, the core looks at the request again only after it has fallen, so the request is not performed a second time. The two resets may be asserted in any order and overlap.

The rule for the lookup macros' pins is checked on the synthesized and final netlists of each database by ``make macro-pins-check`` (``make sp-macro-pins-check`` for the single-port derivative). It traces every input of each lookup macro, clock pins excepted, back through combinational cells and fails if a register that it reaches has an asynchronous clear or preset. ``make macro-pins-check-bad`` runs it on a small faulty netlist and requires it to fail.

Clocks, modes and test
----------------------

``core_clk`` is the TDC's clock and enters on the north edge beside the channels. ``reg_clk`` enters on the west edge and is asynchronous to it.

===== ============================== ===========================================================
Mode  Clocks                         Use
===== ============================== ===========================================================
func  ``core_clk`` 8.51 ns,          operation
      ``reg_clk`` 25 ns
shift ``core_clk`` and ``reg_clk``   scan shift with ``test_mode`` and ``scan_en`` at 1
      at 40 ns
===== ============================== ===========================================================

Clock gates (``sg13g2_slgcp_1`` in ``ttm_clock_gate``, test enable on ``scan_en``) sit on the reorder queue entries, the last-tag and counter banks, the configuration registers and the calibration logic. Every gate is held open while its domain's reset is asserted, so the registers behind it see clock edges in reset like ungated ones, also in a simulation that starts with the reset already low. Every flop is a muxed-D scan flop in one of eight chains (``scan_in[k]`` to ``scan_out[k]``). No chain mixes the two clocks without a lockup latch, and no chain ends on the first stage of a synchronizer. ``test_mode`` bypasses the reset synchronizers and, with ``scan_en``, holds the SRAM enables off.

Floorplan
---------

The outline is a 2:1 rectangle with its core set by a starting utilization of 53%, defined as standard-cell area after scan insertion plus macro area over core area. It was derived at RTL freeze from the synthesized netlist of the frozen RTL:

================================== ====================================================
Item                               Value
================================== ====================================================
standard cells after synthesis     860,778.6 um2
scan flops, added area             151,988.7 um2 (10,471 flops swapped for their scan twins)
macros                             584,008.6 um2 (four 256x16 and four 512x16)
core area at 53%                   (860,778.6 + 151,988.7 + 584,008.6) / 0.53 = 3,012,785 um2
core, on the row and site grid     2484.48 x 1217.16 um = 3,024,010 um2 (322 rows), 52.80%
die                                2525.04 x 1262.52 um, 2:1
core margins                       20.16 um west, 20.40 um east, 22.68 um north and south
================================== ====================================================

The core width is the 2:1 split of the core area rounded to the placement site, and the height a whole number of rows. The margins hold the power ring between the core and the die edge.

From north to south the block holds:

#. the pin strip and the core ring,
#. the histogram row: the four 256x16 macros in orientation R0, pins facing south,
#. the pair band, about 150 um tall: capture registers, pair queues, histogram and sweep logic, and the SRAM data registers,
#. the lookup row: the four 512x16 macros mirrored (MX), pins facing north into the band,
#. the south region: the taggers, the reorder queues, the merge tree and the output registers, the register file and the register port, placed by the timing-driven placer without regions.

Pair p's two macros stand in column p, under channels 2p and 2p+1. Between the columns, vertical channels of at least 50 um carry the TDC signals down to the band and the fine times down to the taggers on Metal2 and Metal4, because the macros block Metal1 to Metal4 and Metal5 runs east to west. The tag bus rises through a macro-free strip of 250 um east of column 3. The macros keep halos, and placement blockages keep logic out of the vertical channels.

The strip is a routing channel. Above the south region it carries the 54 routed nets of the tag bus to the pins in the north-east corner, 15 clock nets and 6 scan nets, and 278 nets between the east end of the pair band and the south region, which pass east of the column 3 macros (route-3, 353 nets in all). The queues, the tree and the output registers are not fenced under the tag pins. A region for them in the south-east corner, with and without the strip, was tried at global placement (runs region-1a and region-1b). It cost 0.22 to 0.28 ns on the compare, select and pop loop, up to 0.17 ns on ``tag_ready`` and 4 to 5% of wire, and gained at most 0.01 ns on the tag outputs, because it moves the queues away from the taggers and packs the entry registers more densely. The placer alone puts the merge registers in the south region with a median at x = 1665 um, and the tag outputs then meet their budget with more than 1 ns to spare after the clock tree.

The north edge carries, from west to east, TDC channels 0 to 3 (each as ``tdc_valid[n]`` then ``tdc_code[8n+7:8n]``), ``core_clk`` and ``epoch``, channels 4 to 7, and then the tag bus (``tag_valid``, ``tag_ready``, ``tag_flag``, ``tag_channel``, ``tag_time[0]`` to ``tag_time[47]``). The west edge carries the register port, ``core_rst_n`` and the test pins. Signals use Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps running north to south and Metal5 straps over the macros to reach their Metal4 supply pins. The block's supply pins are on TopMetal1, and TopMetal2 is left to the chip.

Budgets
-------

=========================== ==============================================================================
Item                        Budget
=========================== ==============================================================================
SRAM ``A_DOUT`` to register clock to output 6.25 to 6.67 ns at the slow corner, 7.0 ns with OCV, against
                            8.26 ns after uncertainty. The SRAM clocks may be balanced early.
Hold into SRAM inputs       up to 1.4 ns at the slow corner and 0.64 ns at the fast one, within the 8%
                            hold-buffer budget
Tree node loop              compare, select and pop within about 5 ns at the slow corner, with leaves and
                            nodes clustered within 300 um
``tag_ready`` to the output 4.01 ns after the 4.25 ns input budget and 0.25 ns uncertainty, for about 560
registers                   um and a fanout of 110 flops
Static IR drop              3% of the supply on each rail
=========================== ==============================================================================

The sixteen SRAM clock pins hang on a branch of their own from the ``core_clk`` port, one trunk buffer and one buffer per column, and arrive about 1.1 ns ahead of the registers at the slow corner (route-3: 0.52 to 0.55 ns against 1.60 to 1.78 ns). The early clock adds that time to the ``A_DOUT`` paths into the data registers and to hold at the SRAM inputs, and takes it from setup at the SRAM inputs, which the macros' negative setup times and the registered address and control paths leave room for. The flow holds the slew on data pins to 0.75 ns, so that long nets are buffered or their drivers sized rather than left at the cells' own limits.

The late kit update, taken by ECO after sign-off, withdraws the drive-1 XOR2 and XNOR2, the four-input mux and the longest delay cell, and raises the unit capacitance of Metal1 to Metal5 by 12%. The frozen design keeps a setup margin of at least 0.3 ns (3.5% of the period) at the slow corner and a utilization below 60%, so the replacement cells and the slower wires fit without moving the floorplan. Route-3 meets setup by 1.12 ns at sign-off, and the flow's own timing of the same layout with 1.2544 times the extracted capacitance (the slow corner's 1.12 times the update's 1.12) reads +0.70 ns. That figure is the flow's estimate. The ECO database of run eco-2 signed off at +0.697 ns (run signoff-eco-1).

Compact derivative
------------------

The chip's next revision gives the block a slot of 2200 x 1100 um, 24% less than the 1.0 outline, and
its layouts take the kit's late release from the start. The compact derivative is the same design in
that slot: the frozen RTL with ``REORDER_DEPTH`` 10, the same bench runs, constraints by
mode and targets. Its configuration is ``schist_ttm_compact``, whose limits are those of release 1.0
with the die-area goal at 2,420,000 um2, the slot. The 53% starting utilization set 1.0's outline at
RTL freeze; the derivative's outline is the slot, and its starting utilization follows from it.
Release 1.0's frozen and ECO databases stay as they are, and the derivative's layout scripts
(``flow/schist_ttm_compact``) stand beside theirs.

Kit update
~~~~~~~~~~

The four withdrawn cells (``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux4_1`` and
``sg13g2_dlygate4sd3_1``) are barred from synthesis and from every layout stage: scan stitching,
the clock tree, every repair and the fill, which uses fill cells alone. Without the XOR cells,
synthesis maps the adders and comparators to NAND, NOR and AOI gates. Synthesis searches longer
for the derivative (high effort, 976 fewer cells and 0.15 ns more setup at the global route than the
default in runs compact-1 and compact-2), and its netlist has 50,475 cells and 862,568 um2 against
1.0's 47,988 cells and 860,779 um2. The flow's wire
estimates at both corners and its extraction use the update's capacitance, 1.12 times the kit's on
Metal1 to Metal5, from the rules that ``eco/scale_rules.tcl`` writes from the kit's nominal rules, and
sign-off extracts each corner with the same files as the ECO database.

Outline and area budget
~~~~~~~~~~~~~~~~~~~~~~~

The die is the whole slot, 2200.00 x 1100.00 um (2:1). The core keeps 1.0's margins for the ring,
which gives 4,499 sites by 279 rows, 2159.52 x 1054.62 um = 2,277,473 um2. Cell areas are those of
the derivative's synthesis with the scan flops' extra area, and the growth after it is 1.0's
(route-3): +1.4% from scan stitching and port buffers at the first placement, and +12.3% in all once
repaired, with the clock trees and hold buffers, routed. Route-3 was repaired at the kit's first
capacitance, but with every delay cell barred, as here. Its ECO to the update's capacitance (eco-2)
added 0.57% of cell area, so the routed figure may reach about 1,151,000 um2 (76.2%).

====================================== ==================== =================================
Item                                   1.0 (route-3)        Compact derivative
====================================== ==================== =================================
core                                   3,024,010 um2        2,277,473 um2
macros                                 584,009 um2          584,009 um2
cells at the floorplan, with scan      1,012,774 um2        1,019,867 um2
utilization at the floorplan           52.80%               70.42%
cells at the first placement           1,026,753 um2        about 1,034,000 um2 (71.0%)
cells routed                           1,137,084 um2        about 1,145,000 um2 (75.9%)
====================================== ==================== =================================

The plan's figures were worked from a first synthesis of 867,878 um2 at the default effort, which
gave 70.42% at the floorplan. The netlist that was laid out gives 70.19% at the floorplan (1,014,556
um2 with scan), 70.80% at the first placement (1,028,542 um2) and 76.83% routed (1,165,712 um2, run
compact-5), 1.3% above the plan's upper estimate of 1,151,000 um2.

Utilization counts cells and macros over the core, as in 1.0. The rows that placement can use are
less: the macros, their 10 um halos and the channels take 759,000 um2 of the core. The rows left
(floorplan database of the derivative, rows cut around the halos) are:

=========================== ============================= ============ ============= ===============
Area                        Extent                        Rows, um2    1.0 share of  Planned cells,
                                                                       cells routed  density
=========================== ============================= ============ ============= ===============
south region                2159.5 x 534.3 um, below the  1,152,750    86.8%         about 920,000,
                            lookup row's halo                                        80%
pair band                   four columns, 130.7 um        215,888      11.2%         about 150,000,
                            between the halos                                        70%
tag strip above the south   229.7 x 520.3 um              117,206      0.4%          about 55,000,
region                                                                               47%
west area above the south   66.0 x 520.3 um               32,187       1.6%          about 20,000,
region                                                                               62%
channels                    84, 50 and 50 um wide, at     84,021       none          at most 8,400
                            most 10% density
all                                                       1,602,052                  about 1,145,000,
                                                                                     75.4% of the
                                                                                     rows outside the
                                                                                     channels
=========================== ============================= ============ ============= ===============

The rows are those of the floorplan as built. The reviewed plan had a west area of 96 um and channels
of 64, 50 and 40 um (47,848 and 68,361 um2 of rows); the floorplan trials moved 30 um of the west area
into channels 1 and 3 (section Channels and tag strip). Routed, run compact-5 put 902,613 um2 (78.3%)
in the south region, 175,650 um2 (81.4%) in the band, 71,870 um2 (61.3%) in the strip and 15,578 um2
(48.4%) in the west area, by ``flow/schist_ttm_compact/plan_figures.py`` on its final DEF.

1.0 put 87% of its cells in the south region (``flow/schist_ttm_compact/plan_figures.py`` on
route-3, runs/plan-figures-route-3.txt). That share would fill the derivative's south region to 86%, so the plan moves about 74,000
um2 out of it: about 52,000 um2 into the strip and the west area above the south region, next to the
merge logic at the east end and the register port at the west edge, and about 22,000 um2 into the
band, which it packs to 70% against 59% in 1.0 (127,618 um2 in the same 215,888 um2 of rows). No
region or padding moves them. Global placement works on the area at the first placement, about 68% of the
usable rows, and its target density is 72%: at 1.0's share the south region would hold 898,000 um2,
78% of its rows, so the target pushes about 68,000 um2 out of it into the band, the strip and the west
area, and the south region ends near 80% once repaired.

Macro arrangement
~~~~~~~~~~~~~~~~~

The arrangement is 1.0's, closed up: four columns, one per pair, each a 256x16 histogram macro (R0,
pins on its south edge facing the band) over a 512x16 lookup macro (MX, pins on its north edge facing
the band), with the 150.7 um pair band between them. The histogram row stands flush with the core's
north edge on the row grid (top edge 2.9 um below it, which holds no row), which gains the 10 um halo
that 1.0 kept there. The lookup macro is 17.34 um narrower and stands 8.64 um (18 sites) in from its
column's west edge. The south region lies below y = 557.00 um, the lookup row's halo.

====== ======================== ====================== =====================================
Column Histogram macro (R0)     Lookup macro (MX)      Gap to the east, histogram and lookup
====== ======================== ====================== =====================================
0      85.92, 937.44            94.56, 567.00          84.05 and 101.39 um (channel 1)
1      589.92, 937.44           598.56, 567.00         49.97 and 67.31 um (channel 2)
2      1059.84, 937.44          1068.48, 567.00        49.97 and 67.31 um (channel 3)
3      1529.76, 937.44          1538.40, 567.00        229.97 and 238.67 um (tag strip)
====== ======================== ====================== =====================================

Origins are in um. The west area is 65.76 um wide at the histogram row and 74.40 um at the lookup row.

Channels and tag strip
~~~~~~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4, and Metal5 runs east to west, so every net that crosses a macro
row does so on Metal2 or Metal4 in a gap between the macros. A gap of w um holds w / 0.48 tracks on
each of the two layers; with the flow's global-route adjustments (Metal2 0.65, Metal4 0.15) that is
2.5 usable tracks per um. The demand was first taken from what route-3 routed across each row
(``flow/schist_ttm_compact/plan_figures.py``: nets with a vertical wire across the row's middle), and
the routed derivative's own crossings are given beside it:

============ ==================== ==================== ================== ==========================
Gap          1.0 nets crossing    compact-5 nets       Derivative's gap   Usable tracks
             (hist., lookup row)  (hist., lookup row)  (hist., lookup)    (hist., lookup row)
============ ==================== ==================== ================== ==========================
west         13, 89               13, 57               65.8, 74.4 um      164, 186
channel 1    18, 159              18, 209              84.0, 101.4 um     210, 253
channel 2    20, 84               20, 77               50.0, 67.3 um      124, 168
channel 3    18, 38               18, 143              50.0, 67.3 um      124, 168
east strip   67, 61               125, 358             230.0, 238.7 um    574, 596
============ ==================== ==================== ================== ==========================

The TDC channels enter above their column and reach the band through the nearest channel or gap
(18 to 20 nets each). The lookup row carries the fine times and counters from the band down to the
taggers and the register file. The reviewed plan sized the channels on route-3's counts at 64, 50
and 40 um, each with at least 1.28 times the tracks of its 1.0 nets. The trials at global route
(runs/compact-1.rst) overflowed at both mouths of channel 1 and then of channel 3, because the denser
derivative sends more nets through them: channel 1 is 84 um and channel 3 50 um, taken from the west
area, whose 89 nets of route-3 fit its 186 tracks. Placement blockages at 10% keep logic out of the
channels, as in 1.0. The nets from the band's east end come down the strip along column 3 and turn
west at its south-east corner, so an area there, 80 um wide east of the column and from y = 517 um to
647 um (40 um into the south region, 80 um up the lookup row), holds cells at 30% at most.

In route-3, 345 nets had a wire in the strip above the south region (353 by the count of
runs/region-1.rst, which took the strip's full height): the 54 tag nets, clock and scan nets, and nets
between the east end of the band and the south region. Most of them enter and leave the strip
sideways or end on its cells, and only 61 cross a horizontal cut at the lookup row's middle and 67 at
the histogram row's, which at 2.5 usable tracks per um need 27 um. The derivative places 6% of its
cells in the strip, so 358 of its nets cross there, 60% of its tracks. The tag pins set the width: 54
pins at 3.84 um span 203.5 um, and with 10 um clear of column 3's halo the strip must be at least 225
um wide. It is 229.97 um, the width that the west area and channels leave.

Pins
~~~~

The pin order and edges are 1.0's: on the north edge, TDC channels 0 to 7 from the west, each pair's
two channels over its column, ``core_clk`` and ``epoch`` over the middle of channel 2, then the tag
bus over the strip; the register port, ``core_rst_n`` and the test pins on the west edge, centred on
the south region. The pitches are 1.0's, 3.84 um on Metal4 in the north (8 tracks of 0.48 um) and
3.78 um on Metal3 in the west (9 tracks of 0.42 um), on the flow's track grid of 0.48 um in x and
0.42 um in y for Metal1 to Metal5. The north edge holds 128 pins (a pair's 18 span 69.1 um over its
column, the 54 tag pins 203.5 um over the strip), and the west edge 100, which span 374.2 um of the
south region's 534.3 um. The positions follow from the columns and are found by query on the
layout, as in 1.0.

Power grid
~~~~~~~~~~

The grid is 1.0's: Metal1 rails, a Metal5 and TopMetal1 core ring, TopMetal1 straps of 2.2 um at a
pitch of 75.6 um north to south (VSS from x = 33.76 um and VDD from 71.56 um, 29 VSS and 28 VDD
straps across the core), and Metal5 straps at 25 um
over the macros to reach their Metal4 supply pins. The chip feeds each TopMetal1 strap at both ends,
where its grid meets the ring. Sign-off's sources are not typed: ``flow/lib/power_sources.py`` reads
the power grid stage's DEF and writes a source at each end of every full-height TopMetal1 strap into
``build/schist_ttm_compact/power_sources.toml``, which the configuration includes. It counts 28 VDD and
29 VSS straps on the derivative's grid, and on 1.0's grid it gives the same 33 strap positions per net
as 1.0's typed list. It stops on a grid without TopMetal1 straps and on one without a ground net,
which ``make compact-check-power-sources-bad`` gives it.

Route-3 dropped 0.23% of the supply with 1,262 um straps at this pitch, at 33.6 mW in the workload
(run signoff-2, typical corner), about 28 mA or 1 mA a strap. The derivative draws about the same
power from 0.75 times the core area, so each strap serves 1.33 times the current density over
0.87 times the length, about 1.15 times the current. The drop along a strap fed at both ends grows
with its current times its length, about 1.0 times 1.0's, so the plan expects 0.2 to 0.3%, well inside
the 3% limit. The pitch stays at 75.6 um.

Clock
~~~~~

The clock trees are 1.0's (``flow/schist_ttm/clock.tcl``): the register tree from ``core_clk`` on
the north edge with clusters of at most eight sinks, and the SRAM clock pins on a branch of their own,
one trunk buffer and one buffer per column. The core is 325 um narrower and 163 um lower than 1.0's,
so the farthest corner of the core (south-east) lies about 2,214 um from the clock pin (Manhattan),
against 2,542 um (south-west) in 1.0. With the kit's fanout limit of 8, the 10,471 sinks need five
levels, as in 1.0. The SRAM branch's lead of about 1.1 ns is measured again after the tree against the
budgets of the ``A_DOUT`` paths and of hold at the SRAM inputs.

Judging at placement
~~~~~~~~~~~~~~~~~~~~

Each floorplan is judged after global placement and a trial global route: overflow and the congested
cells at the mouths of the band and the channels, the compare, select and pop loop of the tree, the
watermark fan-out, the tag outputs and ``tag_ready``, and the enables of the taggers' clock gates
(the worst path of eco-2). Detailed routing starts only with no overflow and timing nearly met, and
the last violations are repaired by a scripted ECO stage on the routed database.

A floorplan goes on when its trial global route has no overflow outside a few cells that detailed
routing can clear, no congested cell in the south region, and setup within 0.3 ns of met at the
global route. Otherwise, in this order: the band gives up rows to the south region (each 3.78 um row
is about 8,160 um2), channel 1 widens at the strip's expense down to its 225 um, and the density
target moves. Three different floorplans that miss are recorded with their figures before the miss
is declared.

Speed grade at 125 MHz
----------------------

The chip's faster grade takes a 1 GHz source, so its core clock runs at 125 MHz (8.0 ns). The grade
is the compact derivative's design in the same slot: the frozen RTL with
``REORDER_DEPTH`` 10, the same pin edges and order, the kit update from synthesis on, and every target
of this specification except the period and the merge rate, which become 8.0 ns and at least 125 M
tags/s (one tag a cycle). Its configuration is ``schist_ttm_fast``, whose limits are the compact
derivative's with ``core_clk`` at 8.0 ns in the functional mode and the merge-rate goal at 125 M
tags/s: the die-area goal stays at the slot's 2,420,000 um2, and every other limit is unchanged. The
configuration reads the design description ``design_fast.json``, whose bench runs take
``+period_ns=8.0``, and the constraints
``constraints/schist_ttm_fast_func.sdc`` and ``constraints/schist_ttm_fast_shift.sdc``. Its layout
scripts (``flow/schist_ttm_fast``) read the compact derivative's with the grade's settings. The
8.51 ns files, and the frozen, ECO and compact layouts, stay as they are.

Port budgets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay in ns as at 117.5 MHz, since the TDC's clock-to-output and the sifting block's
input paths do not change with the period: 3.4 ns into the channels and ``epoch``, 4.25 ns out of the
tag bus and into ``tag_ready``. What is left inside the block, after the 0.25 ns setup uncertainty,
therefore shrinks by the full 0.51 ns:

=============================== ===================== =====================
Path                            at 8.51 ns            at 8.0 ns
=============================== ===================== =====================
TDC channels and ``epoch`` in   4.86 ns               4.35 ns
tag bus out                     4.01 ns               3.50 ns
``tag_ready`` to the output     4.01 ns               3.50 ns
registers
SRAM ``A_DOUT`` to a register   8.26 ns               7.75 ns
=============================== ===================== =====================

``reg_clk`` keeps its 25 ns period, its 11 ns port budgets and its uncertainties, and shift keeps
40 ns. Each crossing is bounded by one functional period of its destination clock, in both modes
(shift runs both clocks at 40 ns, but keeps the functional bounds): the register port's request,
write flag, address and data into ``core_clk`` by 8.0 ns, the acknowledge and read data into
``reg_clk`` by 25 ns.

The SRAMs' Liberty gives no minimum period, only a minimum pulse width of 0.4 ns on ``A_CLK`` and
``B_CLK`` at the slow corner. At 8.0 ns each phase lasts about 4.0 ns at the pins (3.98 ns high on
the derivative's layout timed with the grade's constraints), so the macros' own cycle is not the
limit. Their access time is, through the ``A_DOUT`` paths below.

Ranges in cycles at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the depth are unchanged, so every range that this specification gives in cycles stays the
same in cycles and shrinks in time by 8.0 / 8.51, and so does the fine unit of 1/4096 of a period.
The chip checks its cable and readout skew against the grade's column. Every value in fine units
(``tag_time``, ``OFFSET``, ``DEAD_TIME``, ``AFTERPULSE``) and in cycles (``BOUND``, the calibration
timeout) keeps its count and changes its time, so the chip's software converts times with the grade's
unit: a dead time of 30 ns is 14,439 units at 8.51 ns but 15,360 at 8.0 ns, and the first value
would give only 28.2 ns on the grade.

======================================= ============ ============== ==============
Range                                   cycles       at 8.51 ns     at 8.0 ns
======================================= ============ ============== ==============
fine unit (``tag_time`` least bit)      1/4096       2.078 ps       1.953 ps
offset spread (operating range, depth   17           145 ns         136 ns
10)
offset spread at depths 8, 11, 12       11, 20, 23   94, 170, 196   88, 160, 184
                                                     ns             ns
dead-time and afterpulse windows, at    256          2.18 us        2.05 us
most
calibration window timeout              1,024        8.71 us        8.19 us
shortest epoch                          512          4.36 us        4.10 us
``core_rst_n`` held at least            8            68 ns          64 ns
merge rate, one tag a cycle             1            117.5 M/s      125 M/s
sustained hit rate of the workload run  0.851 a      100 M/s        106 M/s
                                        cycle
======================================= ============ ============== ==============

The reset hold still covers its reason at 8.0 ns: two ``reg_clk`` periods for the port to lower its
request and one core period for the crossing are 58 ns, inside 64 ns.

Places that assume 8.51 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every file of the design, bench, checks and constraints was searched for 8.51, 117.5 and times
derived from them:

* The RTL counts cycles only (windows, timeouts, epochs, watermark); no constant in it depends on the
  period.
* The locked limits of the other configurations (``core_clk`` at 8.51 ns, merge rate of 117.5 M
  tags/s), ``design.json`` (clock period and target) and ``constraints/schist_ttm_func.sdc``
  (``core_period``), ``constraints/schist_ttm_shift.sdc`` (the 8.51 ns bound on the register port's
  paths into the core): the grade has its own four files at 8.0 ns.
* The testbench defaults to 8.51 ns when ``+period_ns`` is absent; the grade's runs all pass it. The
  workload run checks that at least 0.851 hits a cycle were offered and reports this as "100 M
  hits/s", which at 8.0 ns is 106 M hits/s: the check is stricter than the grade needs and its message
  states the 8.51 ns rate. The calibration run (seed 7) places its disable write 347.5 ``reg_clk``
  periods after the enable to race each window's abandon against the 1,024-cycle timeout: about 1,021
  core cycles at 8.51 ns but about 1,086 at 8.0 ns, so every window has timed out before the write
  lands and the race is not exercised at the grade's period, though the run passes. The testbench is
  locked: both stay as weaknesses of the grade's bench runs, covered on the same RTL by the 8.51 ns
  runs of the other configurations (design review GR-1 and GR-2).
* The own bench targets (``tools/bench.mk``) default to ``PERIOD_NS`` 8.51; the grade's sign-off
  reads its runs from its design description, not from them.
* The reset check in four-state simulation (``checks/reset_x_tb.sv``) clocks the core at 8.51 ns. It
  is a zero-delay simulation of the RTL and the netlist, whose result does not depend on the period,
  and it runs unchanged on the grade.
* Interface description, Clocks: the core clock is listed at 8.51 ns; the grade's integration notes
  give 8.0 ns.

Timing budget
~~~~~~~~~~~~~

The budget starts from the compact derivative's routed layout (run compact-5), timed on the flow's
extraction at the update's capacitance, slow corner, by path class at 8.51 ns and with the grade's
constraints at 8.0 ns (``make fast-retime-figures``, run fast-retime-1). Sign-off's timing of the same
layout with the grade's configuration (``make fast-retime-compact``) reads +0.332 ns against +0.842
ns at 8.51 ns. Every class loses exactly the 0.51 ns, as it must on one layout:

================================== ========== ========== ================================================
Path class                         8.51 ns    8.0 ns     Worst path at 8.0 ns, cause and planned fix
================================== ========== ========== ================================================
watermark count                    +0.769     +0.259     ``u_merge.watermark_count[1]`` to ``[11]``: the
                                                         load decision compares the 36-bit count plus
                                                         ``BOUND`` with the capture count (37 and 38
                                                         bits) and then enables 38 registers, about 40
                                                         gate levels of 0.1 to 0.25 ns without the XOR
                                                         cells: 7.1 ns of logic, little of it wire,
                                                         though the 38 registers spread over 450 x 190
                                                         um of the south region. Useful skew cannot help
                                                         a loop on one register bank. Fix: synthesis and
                                                         repair at 8.0 ns.
queue and tree loop                +0.849     +0.339     an entry's stored flag to the next entry's
                                                         clock-gate enable, inside one reorder queue.
                                                         The gate is clocked one tree level above the
                                                         entry's flops, so its enable has that level
                                                         less. Fix: repair of the enable logic at 8.0
                                                         ns.
taggers' clock-gate enables        +0.823     +0.313     ``tagged_time[0]`` through the 48-bit
                                                         difference to the tagger's last-tag gate, with
                                                         the same cause. Fix: repair at 8.0 ns. Only if
                                                         that misses, the gate's clock pin one buffer
                                                         later with the tree under the gate rebuilt
                                                         faster by the same time, so its flops keep
                                                         their arrival; hold is then recorded at the
                                                         enable and at the last-tag flops.
pair band to taggers, the taggers' +0.849     +0.339     ``look_lut_fine`` at pair 3's end of the band
48-bit sums                                              into a tagger's 48-bit sum (``tagged_time[47]``)
                                                         down the tag strip, which has tracks to spare;
                                                         5.9 ns of the path is the adder. Fix: the adder,
                                                         by synthesis and repair at 8.0 ns. The floorplan
                                                         stays as built.
tag outputs                        +1.302     +0.792     ``tag_valid`` register to its pin.
``tag_ready``                      +3.145     +2.635     the input to ``tag_time``'s enables.
SRAM read data, SRAM branch early  +1.587     +1.077     ``A_DOUT`` of a lookup macro into the band.
SRAM inputs                        +1.349     +0.839     the calibration's write data into a histogram
                                                         macro's ``B_DIN``, which the early SRAM clock
                                                         shortens.
TDC channels and ``epoch``         +3.080     +2.570     ``epoch`` to the capture stage's clock gate.
register port into ``core_clk``    +5.200     +4.690     held address to ``table_select``, against the
(crossing bound)                                         8.0 ns bound.
whole design                       +0.769     +0.259     the watermark count.
================================== ========== ========== ================================================

The SRAM clock branch leads the registers by 1.44 ns on compact-5 (0.48 ns at the macros against a
mean of 1.92 ns at the registers, slow corner), more than the 1.1 ns of 1.0, since the derivative's
register tree is as deep as 1.0's while the branch stays short. The lead adds to the ``A_DOUT`` paths
and takes from the SRAM inputs, and both keep more than 0.8 ns at 8.0 ns, so the branch stays as
built.

No class fails at 8.0 ns on the derivative's own layout, and the tightest leave 0.26 to 0.34 ns on
the flow's extraction (sign-off reads 0.07 ns better, +0.332 ns). That layout, timed with the grade's
constraints, is the grade's baseline (run fast-retime-1), and a rebuilt layout must beat it. The
grade's plan is the compact floorplan as built, with synthesis, placement, the tree's repair and the
routing repair all working against 8.0 ns, which gives them the 0.51 ns to recover where the
derivative's stopped at its own period. Hold keeps its budget: no useful skew is planned, and any that
a failing class needs is recorded with the hold slack it takes.

Power and supply
~~~~~~~~~~~~~~~~

Power at the workload is almost all dynamic (leakage 0.015 mW of 34.65 mW in signoff-compact-1), so it
rises with the clock to about 36.9 mW at 8.0 ns, and the static IR drop with it from 0.20% to about
0.21%, against the 3% limit. The grid and its supply sources are the derivative's.

Judging and going on
~~~~~~~~~~~~~~~~~~~~

Each run is judged at global placement and at the global route with the figures of Judging at
placement above, read against 8.0 ns. On compact-5 the global route read 0.38 ns worse than the
flow's extracted timing of the routed layout (+0.386 against +0.769 ns), so the baseline's global
route would read about -0.12 ns at 8.0 ns. A run goes on to detailed routing with no overflow beyond
a few cells, no congested cell in the south region, and setup at the global route of -0.12 ns or
better. A class that misses is fixed at its cause as the table says, one fix a run. Three
well-founded attempts that still miss leave the grade pending with its best figure, and only a path
that placement and repair cannot close may then get an RTL change, as a patch on a copy for this
grade alone.

As built
~~~~~~~~

The first run, fast-1, went on from its global route with +0.832 ns of setup and five cells one track
over capacity, three of them in the south region, which the detailed router cleared as it had
compact-5's two. Routed, every class of the budget kept at least 0.94 ns at 8.0 ns on the flow's
extraction, the watermark count +1.361 ns, since the repairs worked against 8.0 ns. Sign-off read
+1.053 ns (run signoff-fast-1). No useful skew and no RTL change were needed (runs/fast-1.rst).

Low-power level
---------------

The next revision's 125 MHz parts take a low-power level of the grade, ``schist_ttm_lp``. It is the
grade in every respect (slot, pin edges and order, supplies, kit update from synthesis, 8.0 ns, every
limit) with one goal added: power at the workload, typical corner, of at most 25.5 mW, 30% below the
grade's 36.64 mW (signoff-fast-1). Its RTL is the frozen RTL with the patch ``lp/clock_gating.patch``,
which make applies to a copy in ``build/schist_ttm_lp/rtl``. Each change of the patch moves one
register bank behind a clock gate of the existing ``ttm_clock_gate`` wrapper. The frozen files do not
change, and the design description ``design_lp.json`` reads the copy, so that the bench, coverage,
mutants, equivalence and every later step run on it. The configuration ``signoff/schist_ttm_lp.toml``
reads the grade's constraints, and the layout scripts in ``flow/schist_ttm_lp`` read the grade's.

Power of the grade
~~~~~~~~~~~~~~~~~~

Sign-off's per-instance table of the grade at the workload (signoff-fast-1, typical corner, 8.0 ns)
gives the power by group below. A flop or clock buffer counts as clocked every cycle above 2 uW.

========================================================== ========== ==========
Group                                                      Instances  mW
========================================================== ========== ==========
scan flops clocked every cycle                             3,858      19.0
scan flops behind gates that are mostly off                6,613      2.1
clock tree buffers that toggle every cycle                 1,079      10.3
clock tree buffers behind gates that are mostly off        1,204      0.2
clock gates                                                192        0.5
other buffers and inverters                                21,982     2.5
logic cells                                                31,236     1.2
SRAM macros                                                8          0.8
========================================================== ========== ==========

About 80% of the power is clock: the flops' own clock pins and the tree. Data switching and leakage
are small, because a pair sees about 0.22 hits a cycle and a tagger about 0.11 at the workload. Of the
3,858 flops clocked every cycle, 2,915 hang on the ``core_clk`` tree directly and the rest sit behind
gates that are open in most cycles. The banks below hold 3,104 of them and load in every cycle,
although few of their loads are used. The rest are counters and state that change in most cycles (the
coarse count, the watermark, the valid flags) or that the level keeps as frozen (the middle and root
winners of the tree and the output buffer).

Banks and load conditions
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank below gets a gate whose enable is the condition under which the bank's next content is
used. The duty is the share of cycles in which the enable is true on the workload run of the frozen
RTL (+test=workload at 8.0 ns, read from the signals that form the enable). A gated flop is taken at
its full-clock power in the cycles in which it loads and at 0.32 uW otherwise, the mean of the grade's
6,613 flops behind mostly-off gates. Grade power is the bank's sum in sign-off's per-instance table.

=================================== ===== ======= ============================= ====== ======= =======
Bank                                Bits  Grade   Load condition                Duty   After   Saving
                                          mW                                           mW      mW
=================================== ===== ======= ============================= ====== ======= =======
pair queue ``waiting[0..2]``        564   2.93    the entry's own existing      0.004  0.19    2.74
                                                  condition (``waiting_next``)
pair ``read_hit``                   188   0.94    ``issue_valid``               0.218  0.25    0.69
pair ``data_hit``,                  192   0.97    ``read_valid``                0.218  0.26    0.71
``data_use_table``
pair ``look_*`` with                240   1.23    ``data_valid``                0.218  0.33    0.90
``look_lut_fine``
tagger ``tagged_time``,             400   2.02    ``hit_valid``                 0.109  0.33    1.68
``tagged_seq``
tagger ``tag_time``, ``tag_seq``,   408   2.05    ``tagged_valid``              0.109  0.34    1.71
``tag_flag``
tagger ``count_value``              256   1.27    register access in progress   0.008  0.09    1.18
queue ``count_value``               128   0.69    register access in progress   0.008  0.05    0.64
queue ``occupied``                  80    0.43    a pop or a write, not both    <0.22  0.11    0.31
capture ``hit_code``, per channel   64    0.52    the channel's ``tdc_valid``   0.109  0.08    0.45
                                                  and enable
capture ``count_value``             16    0.09    register access in progress   0.008  0.01    0.08
calibration stage 1                 32    0.15    ``sample`` or ``issue``       0.109  0.05    0.10
(``stage1_bin``)
calibration stage 2 (``bin_count``, 104   0.30    ``stage1_valid``              0.109  0.10    0.20
``forward1/2``, ``stage2_bin``)
calibration write-back              96    0.26    ``stage2_valid``              0.109  0.09    0.17
(``back1_bin``, ``back1_value``)
calibration ``back2_value``         64    0.15    ``back1_valid``               0.109  0.05    0.09
calibration ``hit_count``           64    0.29    ``window_start`` or           0.109  0.05    0.24
                                                  ``sample``
tree lower nodes' winners           208   0.84    a refill with a valid child   <0.34  0.42    0.42
total                               3,104 15.12                                        2.79    12.33
=================================== ===== ======= ============================= ====== ======= =======

Every enable is also true while ``rst_n`` is low, as for the existing gates, so every bank loads in
reset. The registers with an asynchronous reset (``occupied``, the queue's ``count_value``,
``hit_count``) then take their reset also in a simulation that starts with the reset low.

The calibration's four stages share one gate in the grade, open whenever any stage holds a hit (duty
0.43). The patch replaces it with four gates, one for each stage, and those flops are the only ones
behind it. The stage flags stay on ``core_clk``. A sweep read sets ``stage1_valid`` through ``issue``
exactly as a sampled hit does, so the bin count also loads for the sweep. The window gate is open for
the whole workload, because the calibration runs its windows back to back (a 65,536-hit window lasts
about 600,000 cycles, a sweep about 260). A gate on "window running" would save nothing, so the hit
count moves to a gate of its own, and the cycle and block counts of the timeout stay behind the window
gate. Every enable is taken from the next state, so the histogram clear after reset and the first cycle
of each phase load.

A tree node's gate opens on every refill, so an empty node loads in every cycle (duty 0.75 at a lower
node). A lower node's winner now loads only on a refill that takes a valid child. The middle nodes
would gain nothing this way (their gates are open in 0.68 of the cycles, and a child is valid in most
of those), so they keep loading as frozen, and so do the root and the output buffer.

A register access is in progress while the register block's wait count is not zero, three cycles for
each access to a register outside the tables, read or write.

Clock tree
~~~~~~~~~~

The grade's clock buffers draw 10.4 mW: 5.68 mW in the 464 leaf buffers on ``core_clk`` itself, 2.2
mW in the levels above them, and the rest below the existing gates. The 464 leaves drive 2,915 flops
and the 192 gates, 6.7 sinks a leaf, so each direct sink takes 1.83 uW of leaf power. The 2,536 flops
of the pair, tagger, queue and capture banks move from the tree to the new gates, and their leaf power
falls with their gates' duty, by about 4.17 mW. The upper levels hold 215 ``buf_16`` and 201 ``buf_8``
for about 160 nodes that the fanout limit of 8 needs, 183 of the ``buf_16`` at the roots of gated
trees. Buffers there that only drive distance are looked for on the level's tree, within the clock
slew target of 0.2 ns and the fanout of 8, and no saving is counted for them here.

The patch adds 89 gates: six for each pair front end, three for each tagger, two for each queue, nine
in the capture unit, and five for each calibration unit in place of its one pipeline gate. A gate
draws about 2.7 uW and is itself a direct sink of 1.83 uW, so the gates cost about 0.40 mW.

============================================= ==========
Item                                          mW
============================================= ==========
grade at the workload (signoff-fast-1)        36.64
banks behind the new gates                    -12.33
leaf buffers no longer clocked every cycle    -4.17
new gates and their leaf load                 +0.40
expected level                                about 20.5
goal                                          25.5
============================================= ==========

The estimate leaves about 5 mW to the goal. It rests on duties read from the frozen RTL and on the
grade's mean power per flop and per leaf, so the flow's estimate after the clock tree (below) judges
it before routing.

Holding a register
~~~~~~~~~~~~~~~~~~

Every output of the level must equal the frozen RTL's in every cycle from reset on, valid or not. A
bank may therefore hold instead of loading only where its content never reaches a port, a register
read or a compare unless that path also checks the content's valid (design review LP-1). The rule was
applied bank by bank:

* The pair, tagger and capture data banks are read only under their valid flags: the pair queue by
  ``waiting_count``, the lookup stages by ``read_valid`` and ``data_valid``, the tagger's sums by
  ``tagged_valid`` (the dead-time drop, the last-tag load and the transport valid), the transport
  register by ``tag_valid`` in the queue's arrival and in the flagged counter. The afterpulse flag
  (``tag_flag``) is formed without the valid, but every reader of it checks ``tag_valid``.
* The SRAM address compares check the read enable of their port: the register port's collision with
  a lookup read checks ``read_valid``, the sweep's hold of a lookup write checks the lookup read, and
  the histogram's skipped read checks ``stage2_valid`` and the write-back's own flags. A held
  ``read_hit`` or ``hit_code`` therefore never delays a table access or a sweep write.
* A reorder queue takes the transport register into a live entry only on an arrival (``tag_valid``).
  A pop may also copy it into an entry beyond ``occupied``, which nothing reads before an arrival
  writes it, so the queue heads and their flags are the frozen RTL's.
* The counter read registers (``count_value``) are read only through the register block's read word,
  which loads at the end of every register access, read or write, from the read word of that cycle.
  The counter registers load in every cycle of the access, so the value in the word is the frozen
  RTL's.
* ``occupied`` keeps its own condition. Only its hold moves from the multiplexer to a gate, so its
  content is unchanged in every cycle.
* A lower node's winner is read by its middle node's compare and select only under ``winner_valid``,
  and by the stale-tag search and the order assertions likewise. A middle node, and the root above it,
  copy an invalid child's content when no child is valid, but the output buffer takes the root's winner
  only with ``root_valid``, and the output registers load only when a buffered tag moves to them
  (``tag_ready`` with a buffered tag). Held content of a lower node therefore reaches no port.
* The calibration's stage registers are read only while their stage's valid is set, the bin count also
  by the sweep's ``fine_push``. The hit count is compared only in a cycle with ``sample``.

The lockstep comparison (Verification below) checks the rule on the bench's stimulus.

Enables at 8.0 ns
~~~~~~~~~~~~~~~~~

Each gate is placed with its flops and clocked one tree level above them, so its enable has about
one buffer and the gate's setup time less than a flop's data input, about 0.35 ns at the slow corner.
The classes, with the time left after the 0.25 ns uncertainty and that lead:

================================== ======================================================= ==========
Enable class                       Logic before the gate                                   Time left
================================== ======================================================= ==========
registered valid                   one register and the OR with reset (``read_valid``,     about 7.4
                                   ``data_valid``, ``hit_valid``, ``tagged_valid``, the    ns, uses
                                   calibration's stage flags)                              under 1 ns
next-state decode in one unit      ``waiting_next`` (a 3-bit sum), ``issue_valid``,        about 7.4
                                   ``sample``, ``issue`` (with the 9-bit lookup-address    ns, uses
                                   compare of ``lut_hold``)                                about 2 ns
register access                    the wait count's decode, one net to 17 gates across     about 7.4
                                   the core                                                ns
TDC channels                       ``tdc_valid`` and the channel enable, after the 3.4 ns  about 4.0
                                   input budget                                            ns
queue and tree loop                the tree's pop, compared with the queue's write, into   about 0.5
                                   ``occupied``'s gate; a lower node's ``load`` with its   ns
                                   children's valid flags
================================== ======================================================= ==========

The queue and tree loop is the only class near the limit. The grade kept at least 0.94 ns on it at
8.0 ns (fast-1). ``occupied``'s condition moves from its data input to a gate one level earlier
(0.35 ns) and gains a comparison of pop with write (about 0.3 ns), while the hold multiplexer leaves
the data path (about 0.2 ns), so about 0.5 ns is expected. A lower node's gate gains one AND gate.

Test
~~~~

Each new gate's test enable is ``scan_en``, as for every existing gate. In shift every gate is open
and the chains pass through the gated flops. In capture and in the functional mode ``scan_en`` is 0
(sign-off holds it there through the configuration's inserted-port entry), and the gates follow their
functional enables. The scan-enable network gains 89 loads.

Verification
~~~~~~~~~~~~

Equivalence proves the netlist equal to the copy, and the locked bench passes on any new enable held
at 1, so neither says anything about the patch (design review LP-2). The level adds two checks of its
own, both run by ``make lp-checks`` after the level's whole sign-off in ``make signoff``:

* Lockstep comparison (``make lp-lockstep``). The copy and the frozen RTL, with every module of the
  frozen RTL renamed at build time, run side by side under one top on the locked bench's stimulus,
  every run at 8.0 ns and at 8.51 ns. Every output is compared at every edge of both clocks, valid or
  not. CI runs it too. It is seen to fail on a patch that makes the output registers load while the
  output is not valid (``make lp-lockstep-bad``).
* Bench at 8.51 ns on the copy (``make lp-bench-851``). The locked bench times its calibration race
  for 8.51 ns, and at 8.0 ns it goes unexercised (design review GR-2). No other level builds the
  copy, so the race is covered on it by this run (design review LP-4).

A failure of either stands in ``signoff/pending`` under ``schist_ttm_lp-lockstep`` or
``schist_ttm_lp-bench-851`` with its figure. A mutant that only widens an enable changes no output,
and the mutant check replaces it when its proof finishes. One whose proof does not finish stays a
listed survivor with its reason.

Estimates in the flow
~~~~~~~~~~~~~~~~~~~~~

Power is estimated in the flow after placement and after the clock tree (``make lp-power-estimate``),
on the typical corner's Liberty with the activity of an RTL run of the workload. The clock network
below each gate takes the gate's own activity from that run, since the timing engine would otherwise
give it the clock's. Before the tree is built the clock is ideal, so the placed estimate holds the
flops, gates, logic and macros without the tree, and the estimate after the tree is the one judged.

Its distance from sign-off's figure was measured on the grade's routed layout (run fast-1, the flow's
extraction at the typical corner):

=============================== ============ ============ ============ ============
Group (mW)                      Sign-off     Estimate     Estimate     Estimate
                                (routed)     routed       after tree   placed
=============================== ============ ============ ============ ============
flops                           21.12        12.67        12.69        13.20
clock tree and gates            11.04        11.17        11.30        0.89
other buffers, logic, SRAMs     4.48         5.08         5.08         4.30
total                           36.64        28.9         29.1         18.4
=============================== ============ ============ ============ ============

Every group but the flops is within 5% (16.26 against 15.52 mW in all). The flops read at 60% of
sign-off's figure because sign-off's timing engine adds the clock pin's unconditional internal-power
group to the group of the flop's state, where the flow's engine takes it only for states that no
group covers. The register activity itself agrees (switching power 0.38 mW in both). The estimate is
therefore corrected group by group, the flops by 21.12 / 12.67 = 1.67 and the rest by 15.52 / 16.26 =
0.95, and never by a single offset, which would count the flops' shortfall against a level that has
gated most of them.

Judging and going on
~~~~~~~~~~~~~~~~~~~~

A run goes on to detailed routing when the estimate after the tree, corrected by its measured distance
from sign-off, is within 25.5 mW, setup at the global route is -0.12 ns or better as for the grade, and
the global route leaves no overflow beyond a few cells. The last violations are fixed by a scripted ECO
stage on the routed database. If 25.5 mW is missed, three different, well-founded fixes are tried and
recorded. Should all three miss, the goal stays pending with the best figure and its cause, and the
hand-off goes on from the best routed database.

As built
~~~~~~~~

Run lp-1 overflowed in 47 cells of the lookup row's mouths, where the new gated trees' upper nets took
double spacing, and was not routed. From run lp-2 on only each tree's root net has the rule and every
tree starts from a ``buf_8``. lp-2's netlist passed ``core_rst_n`` around its synchronizer through
logic that synthesis had built from the reset selection and the enables' reset terms, which sign-off's
crossing check found, so the selected resets are kept whole in synthesis from lp-3 on. lp-3 met setup
by +0.548 ns at the global route with 13 cells one track over, routed with no violation, took 11
buffers from the closing ECO stage and was signed off at 8.0 ns (run signoff-lp-2): setup +0.908 ns,
hold +0.119 ns, 19.02 mW at the workload against the plan's 20.5 mW and the goal of 25.5 mW, static IR
drop 0.13% on each rail. The banks behind the new gates draw 2.57 mW against the plan's 2.79 mW, and
the tree 4.0 mW less than the grade's. The flow's estimate after the tree, corrected group by group,
read 19.1 mW (runs/lp-1.rst).

Spare cells and a metal-only change
-----------------------------------

The next revision's two databases, ``schist_ttm_compact`` for the 117.5 MHz parts and
``schist_ttm_lp`` for the 125 MHz parts, carry spare cells, so that a change found after their base
masks are made can be taken in the metal layers alone. Both are laid out again with the spares and
signed off at their own limits. The first such change, ``STATUS.TAGS_LOST`` (interface description,
Registers), is then taken on each as a metal-only ECO with its own configuration,
``schist_ttm_compact_eco`` and ``schist_ttm_lp_eco``. The frozen block, its kit-update ECO and the
125 MHz grade keep their layouts, and the databases of releases 1.0 to 1.3 have no spares.

Spare groups
~~~~~~~~~~~~

Spares stand in groups of one fixed mix. Every cell is one that the kit update leaves usable.

==================================================================== ====== ===================================================================
Cell                                                                 Count  Connection
==================================================================== ====== ===================================================================
clock gate ``sg13g2_slgcp_1``                                        1      ``CLK`` on the ``core_clk`` net, ``GATE`` tied low, ``SCE`` on ``scan_en``
scan flop with reset ``sg13g2_sdfrbp_1``                             2      clock from the group's gate, ``D`` tied low, ``RESET_B`` tied high, scan pins on the chains
NAND2, NOR2, NAND3, NOR3, AND2, OR2, A21OI, O21AI and MUX2, drive 1  1 each inputs tied low, output open
inverter ``sg13g2_inv_1``                                            2      input tied low, output open
buffer ``sg13g2_buf_4``                                              2      input tied low, output open
delay cell ``sg13g2_dlygate4sd1_1``                                  1      input tied low, output open
antenna diode ``sg13g2_antennanp``                                   1      open
tie cells ``sg13g2_tielo``                                           4      at most 8 loads each
tie cell ``sg13g2_tiehi``                                            1      the flops' resets
==================================================================== ====== ===================================================================

A group has 23 cells and 352 um2. Its gate is clocked from the ``core_clk`` tree like the design's
own gates and its enable is low, so the two flops are stitched into the scan chains by the existing
stitch, shift with them and draw no clock power in function. A used flop is clocked by moving its
gate's enable to the group's tie-high net, so no clock sink or chain link changes. The gate inputs
are tied through the group's own tie cells, whose nets are kept out of tie repair, because tie repair
would give each of the 31 tied pins of a group a tie cell of its own. The mix follows from the change
below, which maps to 11 flops and about 32 gates. A group can build one first-level register with
its OR tree, and the four or five groups near the register block build the decode and the status
register together. The buffers repeat a long net and the delay cell mends hold. The diode is there
because a metal-only change can't add one.

Instances are named ``spare_gNN_TYPE`` (for example ``spare_g07_nor3``, ``spare_g07_flop1``,
``spare_g07_gate``), and their tie nets ``spare_gNN_low*`` and ``spare_gNN_high``, so that a query
finds a group's free cells. Every figure counts the spares apart from the design's cells (cells,
area, utilization and power by group), and the design's utilization is judged without them.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The groups lie on a staggered grid over every standard-cell area of the floorplan, so that every
point of the rows lies within about 100 um of a group. A grid of 170 um between groups in a line and
147 um between lines, each line shifted by half a pitch, leaves no point more than 98 um from a
group in the open grid, measured as a straight line (116 um along the routes). The south region
under the lookup row takes the grid in full. The pair band takes three groups
a column along its middle, and the three channels, the west area and the tag strip one line of groups
each, at the same pitch. This gives about 85 groups and about 29,900 um2, about 2% of the rows'
area. The script ``flow/lib/spare_cells.tcl`` places and connects them as fixed cells after the
power grid and before global placement, so that the rest is placed round them, with each level's
settings in ``flow/LEVEL/spares.tcl``. The group count by area, the spare area and the largest
distance from a row to a group are recounted from the rows as built and given under As built.

Status bit ``TAGS_LOST``
~~~~~~~~~~~~~~~~~~~~~~~~

The sifting firmware polls one bit for lost tags instead of 32 counters. The 32 drop strobes lie in
three places: the capture's stall drops near the TDC pins, the pair queues at the lookup row's four
columns and the reorder queues in the merge area under the tag pins. A register next to each group of
sources loads the OR of its strobes every cycle, and ``TAGS_LOST`` in the register block alone holds
state, so the clear needs no long net.

=========================== ===================== ================================================
Register                    Module                Loads every cycle
=========================== ===================== ================================================
``stall_lost_q[p]``         ``ttm_capture``       stall drop strobe of channel 2p or 2p + 1
``queue_lost_q``            ``ttm_pair`` (4)      drop strobe of the pair queue
``reorder_lost_q[k]``       top                   late or overflow drop of queues 4k to 4k + 3
``tags_lost_q``             ``ttm_registers``     OR of the ten registers above, or its own value
                                                  unless cleared
=========================== ===================== ================================================

A drop counted in cycle d sets its first-level register at d + 1 and ``tags_lost_q`` at d + 2,
within the bound of four cycles. The clear is decoded in the access's last cycle from the core's
own copies of the access fields, which ``ttm_registers`` takes on ``core_clk`` when the access
starts (``wait_count_q`` at 1, ``write_q``, ``address_q`` at 0x006 and bit 1 of ``table_wdata_q``),
so every operand of the new logic is a ``core_clk`` register and no crossing is added. A drop counted in the cycle in which
the clear lands, or in the cycle before, reaches ``tags_lost_q`` after the clear and leaves it set.
The read word of ``STATUS`` takes ``tags_lost_q`` in bit 1 and is taken into ``read_hold_q`` in the
same cycle as before, so the port's qualified crossing is unchanged. Only a pair's odd channel can be
dropped at its queue, because the hit issued in a cycle frees its slot in that cycle, and the even
channels' ``QUEUE_DROPS`` are constant 0 in the RTL, so they add no strobe. The change is the patch
``eco/tags_lost/rtl.patch``, written for the ECO, which holds exactly these 11 registers. make applies
it to copies of the frozen RTL for ``schist_ttm_compact_eco`` and of the low-power copy for
``schist_ttm_lp_eco``. The testbench change is ``eco/tags_lost/testbench.patch``, applied to a copy
of the locked testbench that the two ECO configurations run.

Metal-only ECO
~~~~~~~~~~~~~~

One script serves both levels. It reads the level's signed-off routed database, takes for each new
cell of the change's gate-level form (``eco/tags_lost/change.tcl``, written by hand from the spare
types and proved by equivalence) the nearest free spare of its type by query, moves the used pins from their tie nets to the new
nets, and routes only the changed nets, by an incremental global route and the detailed router. Every
cell, filler and tie stays where it is. A used flop's gate gets its enable moved from the tie-low to
the tie-high net, and the flop's reset joins the core's synchronized reset net nearby. The
first-level registers lie within about 150 um of their sources. Each strobe is taken from the enable
of its drop counter's clock gate, a net that every level keeps, which is the strobe or the reset.
Each new path from a strobe is then one gate and a short wire for the stall and queue drops, and a
NOR3 and a NAND3 for the eight reorder strobes of a register. In the low-power level of release 1.3
the latest of these enables arrives 1.12 ns before its gate needs it (the late drop of queue 4),
and a leaf flop is clocked one tree level after the gate, so the two gate levels fit. The long nets to the register block run from registers with a whole cycle and
are repeated by spare buffers where their slew needs it. Repair uses spare buffers and delay cells
only, and a long net keeps the antenna rule by layer changes or a spare diode.

The new logic meets 8.51 ns in the compact level and 8.0 ns in the low-power level at the slow corner
with the update's capacitance, and hold at the fast corner, with no cell added. The spare clock gates
on the tree cost about 0.39 mW (86 gates at 4.5 uW each, the clock pin and its tree leaf), and the
change about 0.13 mW (its flops, the unused partner flops of the opened groups and its gates), so the
low-power level is expected near 19.5 mW against its goal of 25.5 mW. Each ECO configuration includes its level's locked limits unchanged and starts
``[frozen]`` from the level's signed-off database, keeping ``base_layers``, ``pins``, ``pin_order``
and ``outline``. Equivalence compares the final netlist with the patched RTL resynthesized. The
low-power ECO copy runs in lockstep with the frozen RTL with the change's patch, every output in every
cycle.

As built
~~~~~~~~

The layouts with spares are run spares-3 (runs/spares-1.rst). They hold 90 groups: 54 in the south
region, 12 in the pair band, 12 beside the channels, 4 in the west area and 8 in the tag strip, in two
staggered columns. The channels' groups stand in the nearest free rows beside the channels, because
the placement check fails a fixed cell under the channels' partial blockages. The 2,070 spare cells
take 31,679 um2, 1.98% of the rows. The largest distance from a row to a group is 100.4 um in the
south region, 97.5 um in the pair band, 109.6 um in the tag strip and 71.3 um in the west area, and
186.1 um at the top of a channel, where the channel's blockage keeps the rows nearly empty. Each
group's clock gate takes ``scan_en`` on its enable as well as on its test enable, because a timer
takes a gate whose enable is tied low as a stopped clock in shift mode too (run spares-1). The gate is
closed in operation either way. The sign-off's structure check finds no latch, loop, constant output,
unread input or undriven net in the spares, so no ``[[allow]]`` entry lists them (run spares-logic-1
and the four sign-offs).

The change took 43 spares in each level, and the slow nets' repeats 16 spare buffers in the compact
derivative and 19 in the low-power level (runs/metal-eco-1.rst). Its nets were routed with no router
or antenna violation, and no cell moved. Both levels with spares (signoff-compact-2, signoff-lp-3) and
both changes (signoff-compact-eco-2, signoff-lp-eco-2) were signed off at their limits: the low-power
level draws 19.50 mW with its spares and 19.63 mW with the change, against the 19.5 mW expected. Its worst path after
the change is an existing one, from ``address_q[5]``, which now also feeds the clear's decode, to
``read_hold_q[0]``: +0.706 ns at 8.0 ns, against +0.948 ns before the change.

Single-port lookup derivative
-----------------------------

The cost-reduced parts of the next revision run at 117.5 MHz and give the block at most 2,200,000
um2, a 2:1 outline of 2097.6 x 1048.8 um. ``schist_ttm_sp`` takes that area from the memories. The
four lookup tables become single-port ``RM_IHPSG13_1P_512x16_c2_bm_bist`` macros, 236.8 x 191.34 um
(45,310 um2) against 402.61 x 219.77 um (88,482 um2) for the two-port macro, which frees 172,688 um2
of macro area and about 15,500 um2 of halo. The histograms stay two-port, because a window samples
every hit of its channel, double hits one or two cycles apart included, and each sample needs a read
and a write-back in the same cycles. The level keeps the compact derivative's pin edges and order,
supplies, kit update from synthesis, 8.51 ns and every limit, with the die-area goal at 2,200,000
um2 (``signoff/schist_ttm_sp.limits.toml``). It carries the next revision's register map with
``STATUS.TAGS_LOST`` and its own spare groups, counted apart as in section Spare cells and a
metal-only change.

Its RTL is a copy of the frozen RTL with ``eco/tags_lost/rtl.patch`` and then the level's own
``sp/rtl.patch``, both applied by make, so every released database keeps rebuilding bit for bit. Its
testbench is a copy of the locked testbench with ``eco/tags_lost/testbench.patch`` and then
``sp/testbench.patch``, which adds checks and changes none.

The shared port
~~~~~~~~~~~~~~~

The lookup macro's one port serves three requesters. Each cycle the pair decides which of them takes
the port in the next cycle, and loads the port registers (``port_read``, ``port_write``,
``port_address`` and ``port_wdata``) with it, so the macro's enable, write, address and data pins
are driven straight from flops. The port registers load in the same cycle as the lookup address
register of cycle 2, so a hit's lookup is still read in cycle 3 and the pipeline keeps its seven
cycles. ``port_address`` and ``port_wdata`` have no reset, and ``port_read`` and ``port_write`` clear
synchronously at the first edge at which the core reset is low, so a core reset moves no pin of the
macro between edges and that edge performs the access already decided, if there is one.

A hit whose lookup address ``{c, code}`` equals that of the hit issued in the cycle before is a
repeat. It needs no port cycle, because the word that its predecessor read is still in the pair's
``look_lut_fine`` register, whose clock gate stays closed for the repeat. A run of hits on one word
therefore reads the macro once.

======== ======================================= ==================================================
Priority Request                                 Taken when
======== ======================================= ==================================================
1        sweep write or register access that has no other request is forced; a queue head that
         waited ``N`` cycles (forced)            needs the port waits this one cycle
2        hit lookup                              the pair queue issues a hit that is not a repeat
3        sweep write                             no lookup takes the port
4        register access to ``LOOKUP``           no lookup takes the port and no sweep of the pair
                                                 runs
======== ======================================= ==================================================

A sweep write or a register write whose address equals that of the hit issued in the same cycle
waits, as in every level, and the bound does not force it. A run of hits on one word thus holds a
write to that word for as long as the run lasts, and no write lands between two hits of one run, so
a repeat always gets the word that a read would give.

Apart from such a write, a request waits in every cycle in which a lookup takes the port, and ``N``
is 63. The dead-time rule lets each channel hit at most once in three cycles, so a pair issues at
most two lookups in any three consecutive cycles and a write or access waits at most two. The bound
therefore never fires while the rule holds, and a lookup is never delayed: the pair queue, its drops
and the seven-cycle pipeline are those of the frozen design. A channel that hits in every cycle, or
both channels doing so, break the rule and can keep the queue issuing in every cycle. Such a stream
leaves the port free only on repeats, and 63 cycles let a waiting request find a repeat's cycle in
nearly every case (a stream with one repeat in ten hits leaves none in 63 cycles with a probability
of 0.1%), so the queue's drops stay those of the frozen design in such streams as well. A forced
cycle holds a queue head that needs the port, and a hit that then finds the three entries full is
dropped, the newest first (channel 1 of the pair before channel 0 of the same cycle). Both channels'
drops count in their own ``QUEUE_DROPS[n]`` and set ``STATUS.TAGS_LOST``, so the even channels'
counters are no longer constant 0 in this level.

A register access is never forced during a sweep. Under the rule a sweep's writes take every free
cycle of the port for up to about 770 cycles, and an access forced in that time would take a cycle
that a hit had already waited one cycle for, which would bring that hit to its reorder queue in 9
cycles against the limit of 8. A register access to ``LOOKUP`` therefore waits for the end of a
running sweep of its pair, as in the frozen design, so a register write to a word that the sweep
writes keeps its value. Histogram accesses keep their own port and their timing.

A sweep write is decided in a cycle in which no lookup takes the port and is performed in the next
cycle, the port cycle. It pops the sweep's queue of bin centres and steps the bin counter in the
cycle of the decision, as the frozen design does in the cycle of its write. The sweep ends with its
last decision, so ``TABLE_SELECT``, ``SWEEPS`` and the next window follow the cycle of that
decision, and a hit issued in any later cycle gets the new word. A hit issued in or before the cycle
of a write's decision gets the old word. A register read of ``LOOKUP`` has one more cycle of latency
than in the frozen design, the port cycle, and a register write lands in its port cycle.

Waiting times
~~~~~~~~~~~~~

In the frozen design a sweep performs its last write 261 cycles after the capture cycle of the
window's last sampled hit, which is cycle 1 of the pipeline and begins with the edge that samples the
hit. Here each of its 256 writes can wait, the first for up to two cycles (63 where the bound
forces) and each later one for up to two (63) cycles more than the single cycle that separates
consecutive writes in the frozen design. Cycles in which a write is held by a hit on its own word
are left out, as in the frozen design.

=========================================== =============================== ===============================
Time                                        Dead-time rule holds            Rule broken, bound forces
=========================================== =============================== ===============================
wait of one sweep write or access outside a at most 2 cycles                at most ``N`` = 63 cycles
sweep
last sweep write after the window's last    at most 261 + 2 x 256 = 773     at most 261 + 63 x 256 =
sampled hit                                 cycles (6.58 us)                16,389 cycles (139.5 us)
core's start of a ``LOOKUP`` access to its  at most 2 + 773 + 2 + 4 = 781   at most 63 + 16,389 + 63 + 4 =
acknowledge                                 cycles (6.65 us)                16,519 cycles (140.6 us)
=========================================== =============================== ===============================

The last line counts from the cycle in which the register block takes a request that arrives before
the window's last sampled hit. When the sweep starts, such a request has already waited up to two
(63) cycles for the port. It is never forced during the sweep, waits up to two (63) cycles more
after the sweep's end, and then its decision, port cycle, read-data register and acknowledge take
four. The register handshake adds its 5 to 11 ``reg_clk`` cycles, so a table access takes at most
about 6.9 us at the ports while the rule holds, against about 2.6 us in the frozen design. A
histogram access is unchanged.

Resets while a table access waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block takes its own copies of the address, write data and write flag when it takes the
synchronized request (``address_q``, ``table_wdata_q``, ``write_q``), and the pair takes them from
there. A waiting access uses only these copies. The register port's held registers may therefore be
loaded for the next request while it waits, and a request that ``reg_rst_n`` withdraws stays with
the core:

* ``reg_rst_n`` asserted while a table access waits. ``reg_ack`` stays 0. The access is still
  performed when the port serves it, and is not acknowledged. The core takes the next request only
  after it, so the next request waits for it too.
* ``core_rst_n`` asserted while a table access waits. The request, the port registers and the sweep
  are reset, so the access is performed only if its port cycle has begun when the reset asserts,
  because the port registers clear at the first edge of the reset, which ends that port cycle. The
  register port still holds the request, which the core takes again after the reset, as for every
  request in flight.

Both resets at their minimum lengths while an access waits at the longest sweep, and a request in
the first cycle after each, are runs of the level's testbench patch.

Timing of the issue path
~~~~~~~~~~~~~~~~~~~~~~~~

The decision sits in front of the port registers, in the same cycle as the pair queue's issue: the
queue's count, the capture registers' valid bits and the first entry select the lookup address, and
the sweep's and the register block's requests the rest. It adds a 3:1 multiplexer, the repeat's 9-bit compare and the bound's
compare to the path into the lookup address register, about 0.8 ns at the slow corner, against the
compact derivative's +2.9 ns at that register. The port registers' outputs reach the macro pins
within the column, and the SRAM clock branch arrives about 1.1 ns early, so the path from a port
register to the macro has about 7.1 ns after uncertainty for clock-to-output, about 200 um of wire
and the macro's setup. These two budgets are checked at the first placement.

Floorplan of the level
~~~~~~~~~~~~~~~~~~~~~~

The die is 2097.60 x 1048.80 um (2,199,963 um2, 2:1) and the core 2057.28 x 1001.70 um, 4,286 sites
by 265 rows, with the compact derivative's margins. The columns keep the data flow: pair p's
histogram (R0) over its lookup (MX), the band between them, under channels 2p and 2p + 1, and the tag
bus rising east of column 3. The histogram row, four 419.95 um macros with their 10 um halos (1,759.8
um), sets the width. Its gaps carried 13 to 20 nets each in the compact derivative (compact-5),
which 20 um of routing holds with 2.5 times the tracks, so the channels there are as wide as the two
halos and hold no rows, and the width left goes to the tag strip (267.9 um) and the west area (49.9
um).

Each lookup macro stands at its column's west edge (columns at x = 70.08, 509.76, 949.92 and 1389.60
um), so the 183.15 um that the narrower macro leaves opens east of it into the next gap. The fine
times leave each band at its east end for the taggers of that pair, which lie below and east of it,
and column 3's band reaches the merge area down the strip, so the two largest demands of the compact
derivative's lookup row (209 nets in channel 1 and 358 in the strip) both lie east of a lookup macro.
Macros at the east side would give the room to the west gap, whose 57 nets already fit, and centred
macros would split each gap's rows into pieces of about 82 um.

========== ============= =============== ================ ==============================
Gap        Histogram row Lookup row      compact-5 nets   Usable tracks at the lookup
                                         (hist., lookup)  row, and per compact-5 net
========== ============= =============== ================ ==============================
west       49.92 um      49.92 um        13, 57           124, 2.2
channel 1  19.73 um      202.88 um       18, 209          507, 2.4
channel 2  20.21 um      203.36 um       20, 77           508, 6.6
channel 3  19.73 um      202.88 um       18, 143          507, 3.5
east strip 267.89 um     451.04 um       125, 358         1,127, 3.1
========== ============= =============== ================ ==============================

The histogram row stands flush with the core's north edge (y = 884.52 um), the lookup row at y =
540.54 um, and the band is 152.64 um. The south region is 2057.28 x 507.86 um. The channels'
placement blockages at 10% run from the lookup macros' top edge to the core's north edge, where they
keep the TDC nets' way down to the band. Each band's nets to its taggers now come down beside their
lookup macro and turn at its south-east corner, as column 3's did in the compact derivative, so an
area of 80 x 130 um at each lookup macro's south-east corner is kept at 30% density (run sp-5, which
took the global route's overflow from 17 to 6 tracks).

=========================== ============ ==============================
Rows                        um2          Compact derivative, um2
=========================== ============ ==============================
south region                1,042,053    1,152,750
pair band                   218,526      215,888
beside the lookup macros    152,511      in the channels
tag strip above the south   131,105      117,206
west area above the south   21,023       32,187
channels                    7,760        84,021
all                         1,572,980    1,602,052
=========================== ============ ==============================

The spare grid is that of the compact derivative, and the rows beside the lookup macros take a line
of groups of their own (``spare_beside_lookup`` in ``flow/schist_ttm_sp/spares.tcl``): 96 groups,
2,208 cells and 33,791 um2, 2.15% of the rows, with no row point farther than 103.5 um from a group.
The record of the floorplan runs is runs/sp-1.rst.

Checks of the level
~~~~~~~~~~~~~~~~~~~

The bench runs on the copy at 8.51 ns with coverage and mutants. The locked bench drives one channel
in every cycle in its calibration, dark-channel and register runs, which breaks the dead-time rule,
and it expects the frozen design's queue drops there and a register write to the word that such a
stream reads to wait until the stream ends. The repeats, the writes held by a run on their own word
and the bound of 63 cycles keep both. The locked bench never makes a sweep wait for lookups for long,
never forces the bound and never meets a register write and a sweep write on one word in this port's
way, so the level's testbench patch adds:

* a sweep under peak-rate lookups of both channels (both hitting every third cycle in the same
  cycle), checked against the longest sweep above,
* a ``LOOKUP`` read and a ``LOOKUP`` write during that sweep, checked against the longest access and
  against the value that stays,
* hits in every cycle without repeats in all four pairs at once, which force the bound, with the
  ``QUEUE_DROPS`` that they add on both channels of each pair, each pair's sweep under them checked
  against the longest forced sweep and against the earliest end that 63 cycles of waiting for each
  write allow, and a read forced after each pair's sweep checked against the longest and the
  shortest forced access,
* ``reg_rst_n`` and ``core_rst_n`` at their minimum lengths while a table access waits at the longest
  sweep, each followed by an access in the first cycle after it.

Equivalence with the frozen RTL can't hold, so the shared port has its own check: a formal proof on
the pair with a model of the macro, that a lookup is never delayed while the dead-time rule holds
and always gets the word that the frozen design's read would give, that each sweep write and
register access is performed exactly once with its own address and data, that no cycle carries two
accesses and that no request waits longer than its bound but for a write held by a run of hits on its
own word. It is seen
to fail on a copy with a broken arbiter. The lookup wrapper asserts that the port never takes a read
and a write in one cycle. A lockstep run compares every output of the copy with the frozen RTL with
the change's patch in every cycle of each bench run, up to the first cycle in which the copy holds a
sweep write or a register access to ``LOOKUP`` because a lookup takes the port, or takes a register
access to ``LOOKUP``, whose port cycle delays it, and reports the cycles compared in each run.
``make sp-macro-pins-check`` holds the level's netlists to the reset rule of the lookup macros' pins
(section Resets).

RTL freeze
----------

The RTL is frozen at commit 9af360c. The outline above was derived from the design of commit c430d84, which the two repairs after it (design review, DR-14 and DR-15) leave at the same size and pins. A change to the RTL after the freeze needs a reason from a report, a review or a failing test, stated in its commit.

Size
----

The planned size is 48,000 cells at ``REORDER_DEPTH`` 10. The first estimate was about 32,000 cells (about 8,600 flops and 30,000 cells at a depth of 8, with about 840 cells for each further depth step). The first synthesis at depth 10 (run synth-1) gave 48,127 cells and 10,471 flops, and the planned size was corrected to that count. Three things account for the difference. A depth step costs about 1,580 cells, not 840, because each entry holds 51 bits in eight queues with its own clock gate and load multiplexer. Each tagger carries about 1,700 cells in its three 32-bit counters, its 48-bit last tag and the tag sums of cycles 4 and 5. Synthesis keeps every register, so that the equivalence proof can follow them. The operating range needs a depth of at least 10, and depths 10 to 12 give about 48,100 to 51,300 cells, so ``REORDER_DEPTH`` is 10. The run record of synth-1 gives the count per unit.
