Drain and core-reset repairs, with every database rebuilt
=========================================================

Two faults of the RTL that every level is built from were repaired after release 1.5.1, and all eight
databases were laid out again from the repaired RTL and signed off (design review, DR-14 and DR-15).

Tags in flight at a drain's pulse
---------------------------------

``release_all`` was ``drain`` from the cycle after the pulse. The reorder queues used it to offer every
head and to turn late drops off, while hits captured up to eight cycles before the pulse were still
between capture and their queues. A younger head then climbed the tree at once and an older tag in
flight left after it, and a tag in flight that was already below the held watermark was kept. The merge
tree now raises ``release_all`` only once ``upstream_busy`` has fallen (commit b5e449d), so until then
the queues keep their normal rules against the watermark that the drain holds.

The locked testbench's backpressure run holds the case in its short drain: channel 3's tag in its queue
before the pulse, channel 4's older tag (offset -8 cycles) in flight, and channel 5's tag (offset -24
cycles) in flight below the held watermark, which must be dropped as late. Run bench-drain-1 ran the
twelve runs on the RTL of b384644 and of b5e449d with that testbench:

.. code-block:: text

   b384644  +test=backpressure,+seed=3     BENCH FAIL     0.7 s
            %Error: ... cycle 10091: tag out of order: channel 4 epoch 12 time 2174872 after channel 3 epoch 12 time 2179768
   b5e449d  +test=backpressure,+seed=3     BENCH PASS     0.4 s

The other eleven runs passed on both.

Lookup macro pins at a core reset
---------------------------------

The registers that decide the lookup macros' pins (the calibration's ``state``, ``channel``,
``pass_bin`` and ``fine_count``, the pair's ``read_valid``, ``access_read`` and ``access_ack``, and the
register block's ``table_req_q``) took the core reset asynchronously. An assertion inside the macro's
setup or hold window of an edge at which a sweep write was issued could therefore write an undefined
word at an undefined address, a word of the other channel's table among them, which no count shows and
no zero-delay simulation can. Commit 9af360c takes the asynchronous reset off those registers.
``core_live``, a register without reset, holds the lookup ports off from the first edge at which the
synchronized reset is low, and ``core_clear`` clears the registers at the next edge, all on that one
register's decision. They leave the reset at the same edge as before, so the core's behaviour out of
reset does not change. In the single-port derivative the port registers drive the macro pins, and
``port_read`` and ``port_write`` now clear at the first edge of the reset. The histograms are left as
they are, because the clear pass after every reset writes each of their words.

``make macro-pins-check`` (commit 7914957) walks every lookup macro input back through combinational
cells on a netlist and fails on a register with an asynchronous reset (run macro-pins-1):

========================================= ========================================================
Netlist                                   Verdict
========================================= ========================================================
synthesized, b384644                      FAIL, 120 of 720 pins reached from 72 registers with an
                                          asynchronous reset (``B_WEN``, ``B_MEN``, ``B_ADDR``,
                                          ``B_DIN``, ``A_MEN``, ``A_REN`` among them)
single-port synthesized, b384644          FAIL, 12 of 360 pins from 8 registers (``port_write``,
                                          ``port_read``)
``tests/cases/macro_pins_bad.v``          FAIL on its one fault, ``B_WEN`` of pair 0
synthesized and final, 9af360c            PASS, 720 pins, 180 registers reached
single-port synthesized and final,        PASS, 360 pins, 108 registers reached
9af360c
========================================= ========================================================

The single-port port proof needed its harness brought to the repair: ``port_clear`` is driven as the
top drives it, the synchronized reset is held low for at least two edges as the synchronizer holds it,
and the harness's own wait counters clear in reset, because the sequencer's registers now clear an edge
after the pair's counter. Before these, the base case failed at step 1 on ``sweep_counted`` and then
induction on ``bin_between_passes``. With them ``make sp-port-check`` proved 33 properties in rule and
27 in free by k-induction at depth 8. ``make sp-phases`` passed its 36 runs on 9af360c (run
sp-phases-2).

Size
----

The repaired RTL synthesizes to 48,192 cells and 10,472 flops against 47,996 and 10,471 at b384644
(``core_live`` is the one new flop). The outline, pins, floorplan and flow settings of every level are
unchanged.

The rebuild
-----------

Run repair-1, one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 7ca294e, was stopped
when the frozen block's sign-off failed its crossing check:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 587 s
           fail reset/core_rst_n: core_rst_n reaches g_pair[0].u_pair.u_calibration.u_bin_gate.u_gate.GATE, which is no flip-flop, ... and 2690 more

The synchronized core reset now also feeds data inputs (``core_live`` and the lookup registers'
clear), and synthesis folded its test-mode selection into that logic, as it had done in the
low-power level's run lp-2. The selected resets are now kept whole at every level (e0a822e), and
the crossing check passed on all eight in run repair-2. An earlier call at 9af360c with
``--release --record`` had ended each sign-off in SIGNOFF ERROR, because the record is written only
outside the release bars.

Run repair-2 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 0c85628, with an empty
``build/`` and ``HOME`` and no ``../shared`` beside it (the lock check is therefore not applicable).
It made all eight layouts in about 25 minutes and signed off the frozen block, the single-port
derivative and the compact derivative. Make started the 125 MHz grade and the low-power level
next, ahead of the ECO database and the two changed databases. The grade's electrical check failed
on one slew at ``g_pair[1].u_pair.u_hist.u_macro/B_DIN[14]`` (0.690 ns against the macro's 0.595 ns
at the slow corner), which the flow's own final report had also counted, because the grade had no
closing ECO. That sign-off was stopped, and 29b240d gives the grade the closing ECO stage that the
low-power level and the single-port derivative already run (9 buffers on 9 nets, no slew left in
the flow's report). The low-power level's sign-off failed the mutant bar (below). The call then
ended with status 2 after 10,195 s, having run ``make macro-pins-check`` (14 netlists), ``make
sp-macro-pins-check`` (2) and ``make macro-pins-check-bad``, all passed. Its sampler found at least
12.9 GB available, and each sign-off's tree peaked at 13.5 to 16.9 GB.

The remaining sign-offs ran from the same build, two at a time, as ``make eco-signoff``,
``compact-eco-signoff``, ``lp-eco-signoff`` and ``fast-signoff`` with ``SIGNOFF_FLAGS=--record``, at
29b240d (the clone was brought forward; the layouts of the ECO database and the two changed
databases were unchanged by it, and those two changed databases' testbench now holds the drain
phase of 2af67a7). A first ``make eco-signoff`` without ``--record`` was stopped after 14 minutes and
started again with it.

Mutants
-------

The repaired RTL brings two survivors into the draws of the levels that run the locked testbench:

* Mutant 14 holds ``|tagger_busy`` at 0 in ``upstream_busy``. ``release_all`` then rises for one
  cycle while the last hit in flight sits in a tagger's second stage, and a younger head in another
  queue can leave ahead of it. The locked backpressure run's last hit in flight is a tag that is
  dropped as late, so it cannot show this. The drain phase ``+drain=flight`` (2af67a7 in the changed
  databases' testbench patch, 44bd05c as ``bench/drain.patch`` for the low-power level) makes eight
  such drains and fails on a copy with the mutant in each of them, while the same run without the
  phase passes on it.
* Mutant 20 (22 in the low-power draw) holds ``port_live && lut_access`` at 1 in ``lut_b_read``, so
  the lookup macro's port B reads in every cycle without a ``LOOKUP`` write. The read-data register
  loads only in the cycle after a real register read, from that read's data, and a read beside a
  sweep write still lets the write land, so no output can show it. It is a read that no output
  uses, which the sign-off sets aside when its analysis finishes on a design of this size; here it
  did not, and the mutant stays a survivor with no test.

The frozen block and the compact derivative caught 26 of 30, the bar, with survivors 5, 14, 20,
24, 90 and 104 (the four of runs/mutants-1.rst and these two). The low-power level at 8.0 ns also
keeps mutant 29, the calibration race that only the 8.51 ns runs reach (design review LP-4), and
caught 25 of 30, so its sign-off failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2641 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see ...
   SIGNOFF FAIL schist_ttm_lp (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Sign-offs
---------

Each sign-off below ended in SIGNOFF PASS, with 28 checks passed (29 for the three databases with a
frozen check), lock not applicable. DRC found 0 markers and LVS was clean on each, the withdrawn
cells were absent from every database but the frozen block, and the own checks passed on each.
Figures from each sign-off's report (setup at the slow corner, hold at the fast corner, port skew
at the slow corner for func and shift, power at the workload and typical corner):

======================== ============================== ==================== ======= ============ ============= ======== ============ ========== ======
Database                 Sign-off                       Setup func, shift ns Hold ns Port skew ns IR VDD, VSS % Power mW Mutants      Coverage % Cells
======================== ============================== ==================== ======= ============ ============= ======== ============ ========== ======
frozen block             signoff-3, 0c85628             +1.294, +4.692       +0.127  0.075, 0.100 0.22, 0.22    33.87    26/30, 18/20 100, 99.3  48,133
ECO database             signoff-eco-2, 29b240d         +0.964, +4.499       +0.123  0.076, 0.097 0.23, 0.23    34.36    26/30, 18/20 100, 99.3  48,133
compact derivative       signoff-compact-3, 0c85628     +0.881, +4.248       +0.108  0.104, 0.113 0.20, 0.20    35.10    26/30, 18/20 100, 99.3  50,325
125 MHz grade            signoff-fast-4, 8fd2791        +1.081, +4.654       +0.120  0.088, 0.101 0.22, 0.21    36.73    26/30, 18/20 100, 99.3  50,647
low-power level          signoff-lp-5, 44bd05c          +0.860, +4.148       +0.108  0.153, 0.159 0.12, 0.11    19.67    26/30, 18/20 100, 99.3  48,341
compact, ``TAGS_LOST``   signoff-compact-eco-3, 29b240d +0.723, +4.235       +0.107  0.104, 0.112 0.20, 0.20    35.24    27/30, 18/20 100, 99.4  50,449
low-power, ``TAGS_LOST`` signoff-lp-eco-3, 44bd05c      +0.863, +4.145       +0.108  0.152, 0.157 0.12, 0.11    19.81    26/30, 18/20 100, 99.3  48,409
single-port derivative   signoff-sp-4, 0c85628          +1.124, +5.006       +0.115  0.092, 0.113 0.28, 0.26    36.25    28/30, 18/20 99.1, 97.3 51,542
======================== ============================== ==================== ======= ============ ============= ======== ============ ========== ======

The low-power level passed in signoff-lp-5 (44bd05c), with the drain phase in its testbench. Its
draw caught mutant 14 and kept 5, 22, 28 and 29 over all modules and 90 and 104 in control logic.
The 125 MHz grade's second sign-off, signoff-fast-3 (44bd05c), with the closing ECO, passed its
electrical check and failed the mutant bar as the low-power level's first had: 25 of 30, with mutant
14 and the timeout race (mutant 25) among the survivors. The grade then took ``bench/drain.patch``
too (8fd2791), and signoff-fast-4 (8fd2791) passed with it, catching 26 of 30. Against the sign-offs
before the repairs:

======================== ===================== ======== ======= ======== ===================== ======== ======= ========
Database                 Before                Setup ns Hold ns Power mW After                 Setup ns Hold ns Power mW
======================== ===================== ======== ======= ======== ===================== ======== ======= ========
frozen block             signoff-2             +1.122   +0.121  33.62    signoff-3             +1.294   +0.127  33.87
ECO database             signoff-eco-1         +0.697   +0.110  34.12    signoff-eco-2         +0.964   +0.123  34.36
compact derivative       signoff-compact-2     +1.091   +0.115  35.10    signoff-compact-3     +0.881   +0.108  35.10
125 MHz grade            signoff-fast-1        +1.053   +0.124  36.64    signoff-fast-4        +1.081   +0.120  36.73
low-power level          signoff-lp-3          +0.948   +0.108  19.50    signoff-lp-5          +0.860   +0.108  19.67
compact, ``TAGS_LOST``   signoff-compact-eco-2 +1.004   +0.114  35.23    signoff-compact-eco-3 +0.723   +0.107  35.24
low-power, ``TAGS_LOST`` signoff-lp-eco-2      +0.706   +0.110  19.63    signoff-lp-eco-3      +0.863   +0.108  19.81
single-port derivative   signoff-sp-3          +1.060   +0.102  35.57    signoff-sp-4          +1.124   +0.115  36.25
======================== ===================== ======== ======= ======== ===================== ======== ======= ========

The kit-update ECO added 3,358 cells to the frozen block's layout and left 0 withdrawn cells, while
the frozen block itself holds 3,298 XOR2 and XNOR2. ``make macro-pins-check`` passed on the fourteen
synthesized and final netlists of the two-port databases and ``make sp-macro-pins-check`` on the
single-port derivative's two.

Not done
--------

* The own checks of the 125 MHz grade after signoff-fast-4 had not ended when this record was written.
* The frozen block, the compact derivative and the grade keep the locked testbench, so mutant 14
  survives their draws; their sign-offs ran before the drain phase existed.
* The single-port derivative signed off at 0c85628, before its testbench patch took the drain
  phase; ``make sp-phases`` and ``make sp-lockstep`` passed with it afterwards (run drain-checks-1).
* No release run was made of the repaired RTL, so the record check of the release bars has not
  compared these figures.
