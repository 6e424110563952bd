First synthesis
===============

The complete RTL was synthesized at the slow corner with ``REORDER_DEPTH`` 10 (commit 76293bb, run synth-1). The netlist has 48,127 cells, of which 10,471 are flops, and 861,709 um2 of standard-cell area. The flops keep their unit's name in the flat netlist, so their count per unit is exact. The cell count per unit comes from synthesizing each unit alone with the same script, so the sum differs slightly from the flat total.

=================== ====== ============ ============== =====================
Unit                Copies Flops, all   Cells, one     Cells, all (approx.)
=================== ====== ============ ============== =====================
Capture             1      329          875            875
Pair front end      4      2,328        2,505          10,020
Tagger              8      2,264        1,695          13,560
Reorder queue       8      4,584        2,114          16,912
Merge tree          1      583          3,591          3,591
Register file       1      310          1,551          1,551
Register port       1      69           267            267
Reset synchronizers 2      4            4              8
Total                      10,471                      46,784 (flat: 48,127)
=================== ====== ============ ============== =====================

The plan counted about 8,600 flops and 30,000 cells at depth 8, with 840 cells for each further depth step. The design is 50% over the planned 32,000 cells, and the reasons are these:

* A depth step costs about 1,580 cells, not 840. Each entry holds 51 bits in eight queues (408 flops), and each entry has its own clock gate and a load multiplexer because the queue shifts towards its head.
* The taggers carry about 1,700 cells each. Three 32-bit counters, the 48-bit last tag, the two alternative tag sums of cycle 4 and the rebased difference of cycle 5 account for most of them.
* Synthesis keeps every register (about 5% more cells), so that the sign-off comparison with the RTL can follow them.

The operating range of an offset spread of 17 cycles needs a depth of at least 10 (specification, section Operating range and queue depth). Depths 10 to 12 give about 48,100, 49,700 and 51,300 cells, so 10 comes nearest to 32,000 and ``REORDER_DEPTH`` stays at 10. No function was cut or padded to move the count.

After this run the planned size was corrected to 48,000 cells at depth 10, with the figures above as its reasons (specification, section Size).
