run,date,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
synth-1,2026-12-25,76293bb,synthesis,,,,,,861709,first synthesis at REORDER_DEPTH 10: 48127 cells and 10471 flops
place-1,2026-12-25,446c98d,global placement,0.812,0.000,-0.352,0.100,,1013996,ideal clocks; utilization 52.84 % at floorplan; scan stitched into 8 chains
route-1,2026-12-25,446c98d with the stages to GDS (working tree),GDS and whole sign-off,-0.231,-0.690,0.078,0,0,1111587,"first routed layout; extraction at sign-off; estimates from the LEF values missed the register read paths; one slew, one load and one port buffer over"
route-2,2026-12-25,c7b8097 with the flow in the working tree,GDS; slack electrical clocks,0.645,0.000,0.041,0,,1106367,"wire values fitted to extraction and scaled 1.12 and 0.88 by corner; repair on global routes; leaf clusters of 100 um; scan_out buffers"
route-3,2026-12-25,c7b8097 with the flow in the working tree,GDS and whole sign-off (make signoff),1.122,0.000,0.121,0,0,1137084,"data slew held to 0.75 ns in the flow; hold margin 0.15 ns; 0.70 ns left with 12 % more wire capacitance (flow estimate); every check passed but record"
eco-1,2026-12-25,77994f9 with the ECO in the working tree,ECO to GDS; whole sign-off stopped in DRC,0.680,0.000,0.117,,0,1154702,"kit update at 12 % more capacitance on Metal1 to Metal5; 3332 XOR2 and XNOR2 replaced in place by two gates each; 4926 cells added, 16 resized, 3 moved; no withdrawn cell left"
signoff-1,2026-12-25,77994f9,whole sign-off with --record,1.122,0.000,0.121,0,0,1137084,SIGNOFF PASS of the frozen design (route-3): 29 checks passed; figures written to runs/signoff.csv; 76 minutes
region-1a,2026-12-26,ad4d12c with the trial scripts in the working tree,global placement; clock tree repair stopped (RSZ-0060),0.483,0.000,,123,,,"queues, tree and output registers in a 60% region in the south-east corner; loop +0.688 ns against +0.968 ns without; clock tree skew 1.6 ns"
region-1b,2026-12-26,ad4d12c with the trial scripts in the working tree,global placement; clock tree repair stopped (RSZ-0060),0.349,0.000,,14,,,"the same group in a 50% region with the tag strip; loop +0.751 ns, tag_ready +1.543 ns against +1.712 ns; not adopted (runs/region-1.rst)"
eco-2,2026-12-26,9502efe,ECO to GDS; sign-off work run and own checks,0.697,0.000,0.110,,0,1143513,"buffers alone and hold below 50 ps; 3384 cells added (3332 first gates, 52 buffers), none resized or moved; 13783 nets rerouted"
signoff-2,2026-12-26,b226386,whole sign-off with --record,1.122,0.000,0.121,0,0,1137084,SIGNOFF PASS of the frozen design under the corrected limits (cells 48000 and the outline goal); 29 checks passed; make checks passed; 72 minutes
signoff-eco-1,2026-12-26,9502efe,whole ECO sign-off with --record,0.697,0.000,0.110,0,0,1143513,SIGNOFF PASS of the eco-2 database at the update's capacitance; 30 checks passed with the frozen table; make eco-checks passed; 72 minutes
release-1,2026-12-26,ce7c615 (tag 1.0),make signoff SIGNOFF_FLAGS=--release from a fresh clone,1.122,0.000,0.121,0,0,1137084,"SIGNOFF PASS of both databases under the release bars (ECO: +0.697 ns, +0.110 ns, 1143513 um2); own checks passed; layouts identical to route-3 and eco-2; 39 minutes"
signoff-tb-1,2026-12-26,7618d0b with the testbench in the working tree,"bench, coverage, mutants and gate simulation",,,,,,,"+test=resets catches mutant 10; 28 of 30 and 18 of 20 mutants caught; workload unchanged at 26354 cycles"
compact-1,2026-12-26,9b45aa7,global route,0.407,0.000,0.150,39,,1162611,"compact derivative, reviewed floorplan (channels 64, 50, 40 um; west 96 um), synthesis at medium effort; overflow at channel 1's mouths and column 3's south-east corner (runs/compact-1.rst)"
compact-2,2026-12-26,9b45aa7 with synthesis effort high in the working tree,global route,0.557,0.000,0.150,36,,1157582,"synthesis at high effort: 50483 cells against 51459; overflow 36"
compact-3,2026-12-26,working tree between 9b45aa7 and 17c0043,global route,0.497,0.000,0.150,8,,1163629,"channel 1 at 84 um, west 76 um: channel 1 clear, 7 of 8 congested cells at column 3's south-east corner"
compact-4,2026-12-26,working tree between 9b45aa7 and 17c0043,global route,0.493,0.000,0.150,10,,1156286,"cells at 30% in an 80 um square at column 3's corner: corner clear, channel 3 overflows at both mouths"
compact-5,2026-12-26,17c0043,detailed route and final,0.769,0.000,0.121,2,0,1165712,"channel 3 at 50 um, west 66 um: overflow 2 (Metal3, one track each) at global route, +0.386 ns; routed with 0 router and 0 antenna violations; flow's extracted timing at the update's capacitance"
signoff-compact-1,2026-12-26,17c0043,whole sign-off with --record,0.842,0.000,0.107,0,0,1165712,SIGNOFF PASS of the compact derivative (compact-5) at the update's capacitance: 29 checks passed; make compact-checks and make compact-views passed; 58 minutes (runs/compact-route-1.rst)
ci-compact-1,2026-12-26,59a844c,make ci from a fresh clone with an empty HOME,,,,,,,"13 passed, 0 failed in 636 s, with the compact derivative through placement, its floorplan check and early sign-off, and a whole sign-off running beside it"
release-2,2026-12-26,1cd5a2f (tag 1.1),make signoff SIGNOFF_FLAGS=--release from a fresh clone,0.842,0.000,0.107,0,0,1165712,"SIGNOFF PASS of all three under the release bars (frozen +1.122 ns, ECO +0.697 ns, compact +0.842 ns); own checks passed; frozen and ECO layouts identical to 1.0's and the compact one to signoff-compact-1's; 43 minutes"
ci-compact-2,2026-12-26,4691c6d,make ci from a fresh clone with an empty HOME,,,,,,,"13 passed, 0 failed in 629 s, the compact derivative through placement with its floorplan check and early sign-off"
fast-retime-1,2026-12-26,66e8fbb (sign-off) and 1e9eca1 (figures),sign-off timing and path classes of compact-5's routed layout at 8.0 ns,0.332,0.000,0.107,,,1165712,"the grade's baseline: compact-5 (17c0043) timed with the grade's constraints; sign-off slack group passed (42 items), +0.332 ns setup; flow's extraction +0.259 ns, every path class 0.51 ns below its 8.51 ns figure, the watermark count first (runs/fast-1.rst)"
ci-fast-1,2026-12-26,31ff03b,make ci from a fresh clone with an empty HOME,,,,,,,"17 passed, 0 failed in 955 s, with the 125 MHz grade and the compact derivative through placement, their floorplan checks and early sign-offs, and two whole sign-offs running beside it"
fast-1,2026-12-26,1e9eca1,detailed route and final,1.019,0.000,0.119,5,0,1162087,"125 MHz grade: the compact floorplan with synthesis, placement and repairs at 8.0 ns; +0.832 ns and overflow 5 (one track each, 3 in the south region) at global route; routed with 0 router and 0 antenna violations; flow's extracted timing at the update's capacitance (runs/fast-1.rst)"
signoff-fast-1,2026-12-26,1e9eca1,whole sign-off with --record,1.053,0.000,0.124,0,0,1162087,"SIGNOFF PASS of the 125 MHz grade (fast-1) at 8.0 ns: 29 checks passed; make fast-checks and make fast-views passed; mutant 25 survives at 8.0 ns (design review GR-2); 58 minutes (runs/fast-1.rst)"
fast-at-compact-1,2026-12-26,31ff03b,whole sign-off of the grade's layout under the compact derivative's configuration,1.563,0.000,0.124,0,0,1162087,"fast-1's layout at 8.51 ns with the compact limits and bench: 29 checks passed, SIGNOFF FAIL on record alone (the copied configuration has no recorded row), so not signed off for 117.5 MHz (doc/integration.rst)"
release-3,2026-12-26,1b20e59 (tag 1.2),make signoff SIGNOFF_FLAGS=--release from a fresh clone,1.053,0.000,0.124,0,0,1162087,"SIGNOFF PASS of all four under the release bars (frozen +1.122 ns, ECO +0.697 ns, compact +0.842 ns, grade +1.053 ns at 8.0 ns); 29 own checks passed; frozen, ECO and compact layouts identical to release 1.1's and the grade's to signoff-fast-1's; 70 minutes (runs/release-3.rst)"
ci-fast-2,2026-12-26,a04d16c,make ci from a fresh clone with an empty HOME,,,,,,,"17 passed, 0 failed in 696 s, with the compact derivative and the 125 MHz grade through placement, their floorplan checks and early sign-offs"
estimate-fast-1,2026-12-26,6a84261,flow power estimate on the grade's databases,,,,,,,"workload activity from the RTL, typical corner: 18.4 mW placed (no tree), 29.1 mW after the tree, 28.9 mW routed on the flow's extraction, against sign-off's 36.64 mW; flops at 60% of sign-off's, every other group within 5% (specification, Estimates in the flow)"
lp-1,2026-12-26,66c499c,global route,0.597,0.000,0.150,47,,1155252,"low-power level, patch with the middle tree nodes gated: 281 clock gates; 47 cells one track over, 41 on Metal2 in the lookup row's mouths west of column 3, 33 of the 44 listed with gated clock nets; not routed (runs/lp-1.rst)"
lp-2,2026-12-26,3ecc9b0,"detailed route, closing ECO and final",0.550,0.000,0.112,10,0,1160037,"clock rule on each tree's root net only and buf_8 roots: 10 cells one track over, +0.412 ns at global route; routed with 0 violations at +0.726 ns and one slew miss, which the closing ECO cleared with 12 buffers (runs/lp-1.rst)"
lp-2-quick,2026-12-26,3ecc9b0,sign-off --only slack electrical power ir,0.736,0.000,0.103,,,,"lp-2 before the closing ECO: slew at g_pair[0].u_pair.u_hist.u_macro/B_DIN[14] 0.738 ns against 0.595 ns; power 19.54 mW at the workload"
signoff-lp-1,2026-12-26,3ecc9b0,whole sign-off with --record,stopped,,,,,1160037,"stopped after crossings failed: synthesis had merged the reset selection into the gate enables, passing core_rst_n around its synchronizer to 2,666 endpoints; fixed by keeping the selected resets whole (9ebbb3b)"
ci-lp-1,2026-12-26,1649b4c,make ci from a fresh clone with an empty HOME,,,,,,,"22 passed, 0 failed in 777 s, with the low-power level through placement, its floorplan check, early sign-off and lockstep comparison, and a whole sign-off running beside it"
lp-3,2026-12-26,9ebbb3b,"detailed route, closing ECO and final",0.909,0.000,0.105,13,0,1152890,"selected resets kept whole in synthesis: 48,404 cells; +0.548 ns and 13 cells one track over at global route; routed with 0 violations; the closing ECO added 11 buffers; flow estimate 16.18 mW after the tree, 19.1 mW corrected (runs/lp-1.rst)"
signoff-lp-2,2026-12-26,9ebbb3b,whole sign-off with --record,0.908,0.000,0.119,0,0,1152890,"SIGNOFF PASS of the low-power level (lp-3) at 8.0 ns: 29 checks passed; power 19.02 mW against the goal of 25.5 mW (36.64 mW in the grade); IR 0.13% and 0.13%; make lp-checks passed, lockstep and bench at 8.51 ns included; 65 minutes (runs/lp-1.rst)"
ci-lp-2,2026-12-26,28ea546 (tag 1.3),make ci from a fresh clone with an empty HOME,,,,,,,"22 passed, 0 failed in 1641 s, with the release run of five sign-offs beside it"
release-4,2026-12-26,28ea546 (tag 1.3),make signoff SIGNOFF_FLAGS=--release from a fresh clone,0.908,0.000,0.119,0,0,1152890,"SIGNOFF PASS of all five under the release bars (frozen +1.122 ns, ECO +0.697 ns, compact +0.842 ns, grade +1.053 ns and low-power level +0.908 ns at 8.0 ns, 19.02 mW); 39 own checks passed; the four layouts of 1.2 identical to release-3's and the level's to signoff-lp-2's; 65 minutes (runs/release-4.rst)"
ci-lp-3,2026-12-26,28ea546 (tag 1.3),make ci from a fresh clone with an empty HOME,,,,,,,"22 passed, 0 failed in 845 s, alone on the machine, with the compact derivative, the 125 MHz grade and the low-power level through placement, their floorplan checks and early sign-offs, and the level's lockstep comparison"
spares-1,2026-12-26,uncommitted (before f5a05b5),early sign-off on the placed DEF; 3_2_resize,,,,,,,"86 spare groups with the gate enable tied low: early sign-off failed constrained (153 scan-data endpoints untimed); channel groups under the channels' partial blockages failed check_placement (DPL-0033, 276 cells) (runs/spares-1.rst)"
spares-2,2026-12-26,uncommitted (before f5a05b5),final database and GDS of both levels,1.102,0.000,0.108,1,0,,"86 groups, enable on scan_en, channel groups beside the channels; compact derivative +1.102 ns, low-power level +1.017 ns on the flow's extraction; tag strip 132 um from its groups (runs/spares-1.rst)"
spares-3,2026-12-26,f5a05b5,final database GDS and views of both levels,1.024,0.000,0.097,1,0,1196103,"90 groups, two columns in the tag strip, 2,070 spare cells of 31,679 um2 (1.98% of the rows); compact derivative +1.024 ns (overflow 1), low-power level +0.882 ns (overflow 18) on the flow's extraction (runs/spares-1.rst)"
spares-logic-1,2026-12-26,uncommitted (spares-2),signoff --only structure equiv rtl crossings on the compact derivative with spares,,,,,,,"all four passed with no entry for the spares"
metal-eco-trial-1,2026-12-26,uncommitted (on spares-2),metal-only change on the compact derivative,0.830,0.000,0.109,,0,,"41 spares, 144 nets routed again, 0 router violations; 37 pins over the flow's slew limit of 0.75 ns (runs/metal-eco-1.rst)"
metal-eco-trial-2,2026-12-26,uncommitted (on spares-2),metal-only change on the compact derivative,0.975,0.000,0.109,,0,,"one group's OR8 for each reorder register and spare buffers on slow nets: 43 spares and 18 buffers, no pin over the limit (runs/metal-eco-1.rst)"
metal-eco-compact-1,2026-12-26,2e1a349,metal-only change on spares-3 of the compact derivative,0.924,0.000,0.097,,0,,"43 spares and 16 buffers, 9 gate enables moved, 174 nets routed again, 0 router and antenna violations (runs/metal-eco-1.rst)"
metal-eco-lp-1,2026-12-26,2e1a349,metal-only change on spares-3 of the low-power level,0.694,0.000,0.116,,0,,"43 spares and 19 buffers, 8 gate enables moved, 171 nets routed again, 0 router and antenna violations (runs/metal-eco-1.rst)"
compact-eco-quick,2026-12-26,2e1a349,signoff --only frozen structure equiv rtl crossings,,,,,,,"frozen, structure and crossings passed; equiv and rtl failed on read_hold_q[1] alone (runs/metal-eco-1.rst)"
compact-eco-quick2,2026-12-26,7df773d,signoff --only equiv rtl,,,,,,,"both passed after the RTL patch set the status bit after the read multiplexer"
signoff-compact-2,2026-12-26,2e1a349,whole sign-off with --record,1.091,0.000,0.115,0,0,1196103,"SIGNOFF PASS of the compact derivative with spares (spares-3): 29 checks passed; 35.10 mW; IR 0.197% and 0.192%; make compact-checks passed after the clock-tree check counted the spare flops apart (7dae54c) (runs/spares-1.rst)"
signoff-lp-3,2026-12-26,2e1a349,whole sign-off with --record,0.948,0.000,0.108,0,0,1189628,"SIGNOFF PASS of the low-power level with spares (spares-3) at 8.0 ns: 29 checks passed; 19.50 mW against the goal of 25.5 mW; IR 0.137% and 0.125%; make lp-checks passed after the clock-tree fix (7dae54c) (runs/spares-1.rst)"
signoff-compact-eco-1,2026-12-26,82d96f5,whole sign-off with --record,,,,,,,"stopped: a dry run of make signoff started the same configurations and emptied their folders; own checks passed"
signoff-lp-eco-1,2026-12-26,82d96f5,whole sign-off with --record,,,,,,,"stopped as signoff-compact-eco-1; own checks, lockstep (0 mismatches) and the 8.51 ns runs passed"
ci-eco-1,2026-12-26,7dae54c,make ci from a fresh clone with an empty HOME,,,,,,,"22 passed, 0 failed in 1056 s, beside two sign-offs"
signoff-compact-eco-2,2026-12-26,c4c062d,whole sign-off with --record,1.004,0.000,0.114,0,0,1196103,"SIGNOFF PASS of the compact derivative with TAGS_LOST: 30 checks passed; frozen: base layers, pins, pin order and outline unchanged, 0 cells added or moved, 195 nets routed again; 35.23 mW; make compact-eco-checks passed (runs/metal-eco-1.rst)"
signoff-lp-eco-2,2026-12-26,c4c062d,whole sign-off with --record,0.706,0.000,0.110,0,0,1189628,"SIGNOFF PASS of the low-power level with TAGS_LOST at 8.0 ns: 30 checks passed; frozen holds the base layers, 196 nets routed again; 19.63 mW against the goal of 25.5 mW; make lp-eco-checks passed, lockstep 0 mismatches in 16,644,845 comparisons (runs/metal-eco-1.rst)"
release-5,2026-12-26,d3976af (tag 1.4),make signoff SIGNOFF_FLAGS=--release in a fresh clone after its layouts,1.004,0.000,0.110,0,0,1196103,"SIGNOFF PASS of all seven under the release bars; 52 own checks passed; the three unchanged layouts identical to 1.3's and the four new ones to the signed-off databases by SHA-256; sign-offs 104 minutes after 18.5 minutes of layouts, 42.6 GB used at the peak (runs/release-5.rst)"
ci-rel-1,2026-12-26,b4efcea,make ci from a fresh clone with an empty HOME,,,,,,,"22 passed, 0 failed in 900 s, alone on the machine; the first CI run after the release commit d3976af, whose later commits changed records only"
sp-1,2026-12-27,a084250 with the level's first RTL patch,global route,0.422,0.000,0.149,5,,,"single-port lookup derivative, first floorplan: lookup macros at their columns' west edge, histogram-row channels as wide as the halos; 51,034 cells (runs/sp-1.rst)"
sp-2,2026-12-27,a084250 with the patch's second state,global route,0.709,0.000,0.150,21,,,"same floorplan, 51,073 cells (runs/sp-1.rst)"
sp-3,2026-12-27,a084250 with the patch's second state,global route,0.612,0.000,0.148,37,,,"sparse corner widened to 80 um east of column 3: overflow 37, placed setup -0.57 ns, not adopted (runs/sp-1.rst)"
sp-4,2026-12-27,0f1b333 RTL patch,global route,0.564,0.000,0.150,17,,,"sp-1's floorplan on the revised RTL (repeats, held writes, N = 63), 51,602 cells; 17 tracks over at the lookup row's south mouths (runs/sp-1.rst)"
sp-5,2026-12-27,0fce577,detailed route and final,0.982,0.000,0.100,6,0,1198070,"30% corner at every lookup macro's south-east corner: overflow 6 tracks on 2 cells at global route, routed with 0 router and 0 antenna violations; flow's extracted timing; partial sign-off +1.060 ns setup, +0.102 ns hold (runs/sp-1.rst)"
ci-sp-1,2026-12-27,140c036,make ci from a fresh clone with an empty HOME,,,,,,,"28 passed, 0 failed in 1055 s beside the sign-off signoff-sp-1; the testbench sign-off, the released levels and the single-port level (through global placement with its spares, floorplan check, early sign-off, the shared port proof and the lockstep) side by side"
signoff-sp-1,2026-12-27,140c036,whole sign-off with --record (stopped),,,,,,,"design check failed: 15 bench runs against the sign-off's twelve; stopped after the first groups, and the level's three phases were appended to three existing runs (e204763)"
signoff-sp-2,2026-12-27,e204763,whole sign-off with --record,1.060,0.000,0.103,0,0,1198070,"SIGNOFF PASS of the single-port lookup derivative (sp-5): 29 checks passed; 2,199,963 um2 against the goal of 2,200,000 um2; 35.57 mW; mutants 28 of 30 and 17 of 20 (mutant 92 survives); make sp-checks passed, sp-port-check and sp-lockstep included; 81 minutes beside CI and the release layouts (runs/sp-1.rst)"
release-6,2026-12-27,19cad28 (tag 1.5),make signoff SIGNOFF_FLAGS=--release in a fresh clone,1.060,0.000,0.102,0,0,1198070,"SIGNOFF PASS of all eight under the release bars in one make call, 8246 s with layouts; 61 own check lines passed; the seven layouts of 1.4 identical by SHA-256 and the single-port derivative's identical to signoff-sp-2's; 45 GB used at the peak, 1 GB available (runs/release-6.rst)"
sp-bound-1,2026-12-27,sp/testbench.patch of 4e47e04,bench run +test=traffic +seed=2 +sp=bound on the level's copy and on the copy with pair 0's bound firing after 31 cycles,,,,,,,"correct copy: BENCH PASS, 212509 cycles, all four pairs forced (257 added drops each); faulty copy: BENCH FAIL in pair 0 alone, sweep ended before 15621 cycles and forced read 400.0 ns against at least 628.1 ns (make sp-bound-bad, runs/sp-2.rst)"
sp-phases-1,2026-12-27,4e47e04,make sp-phases,,,,,,,"36 runs, each +sp phase after every host run of the twelve: all passed, 10 minutes with ten jobs (runs/sp-2.rst)"
sp-phases-bad-1,2026-12-27,4e47e04,make sp-phases on the sp-bound-bad copy with two host runs,,,,,,,"FAIL as it should: both +sp=bound runs failed in pair 0, the four other runs passed (checks/README.rst)"
signoff-sp-3,2026-12-27,4e47e04,whole sign-off with --record,1.060,0.000,0.102,0,0,1198070,"SIGNOFF PASS of the single-port lookup derivative on the testbench whose bound phase forces every pair: 29 checks passed; 16 figures recorded, equal to signoff-sp-2's; mutants 28 of 30 and 18 of 20, mutant 92 caught by +test=traffic +seed=2 +sp=bound; 96 minutes beside two other sign-offs (runs/sp-2.rst)"
memory-1,2026-12-27,4e47e04,three whole sign-offs side by side with checks/memory_use.py,,,,,,,"schist_ttm 16.1 GB, schist_ttm_lp_eco 17.5 GB, schist_ttm_sp 14.0 GB peak per process tree; 4.1 GB available at the worst sample; both other sign-offs SIGNOFF PASS; make signoff default set to two side by side (runs/memory-1.rst)"
ci-rel-2,2026-12-27,43f0ad0 (tag 1.5.1),make ci from a fresh clone with an empty HOME and no ../shared,,,,,,,"22 passed, 0 failed in 1174 s, beside the last two sign-offs of release-7; the lock checks are not applicable without ../shared (runs/release-7.rst)"
release-7,2026-12-27,43f0ad0 (tag 1.5.1),make signoff SIGNOFF_FLAGS=--release in a fresh clone,1.060,0.000,0.102,0,0,1198070,"SIGNOFF PASS of all eight under the release bars in one make call at two side by side, 15080 s with layouts; 62 own check lines passed; all eight final DEFs identical to release-6's; least available memory 25.0 GB, sign-off trees 10.9 to 13.7 GB (runs/release-7.rst)"
bench-drain-1,2026-12-28,b384644 and b5e449d with the testbench of b6a46a4,make bench,,,,,,,"b384644: +test=backpressure,+seed=3 FAIL (tag out of order: channel 4 ... after channel 3), eleven runs pass; b5e449d: all twelve pass (runs/repair-1.rst)"
macro-pins-1,2026-12-28,7914957,make macro-pins-check and sp-macro-pins-check on the synthesized netlists of b384644 and on 9af360c's,,,,,,,"b384644: FAIL, 120 of 720 lookup pins from 72 registers with an asynchronous reset, single-port 12 of 360 from 8; 9af360c: PASS on the synthesized and final netlists of the frozen block and the single-port derivative; macro-pins-check-bad fails on its fault (runs/repair-1.rst)"
sp-phases-2,2026-12-28,9af360c,make sp-phases,,,,,,,"36 runs, each +sp phase after every host run of the twelve: all passed"
ci-2,2026-12-28,7914957,.ci/run from a fresh clone with an empty HOME and no ../shared,,,,,,,"25 passed, 0 failed in 746 s, beside two sign-offs of run repair-1"
repair-1,2026-12-28,7ca294e,make signoff SIGNOFF_FLAGS=--record in a fresh clone,,,,,,,"an earlier call at 9af360c with --release --record ended each sign-off in SIGNOFF ERROR (the record is written only outside the release bars) and was stopped; this call stopped: the frozen block's sign-off failed crossings, core_rst_n reaching 2693 clock-gate enables and data inputs around its synchronizer, because synthesis folded the reset selection into the logic that the synchronized reset now drives; kept_nets moved to every level (e0a822e)"
drain-checks-1,2026-12-28,2af67a7,"make sp-phases, sp-lockstep and lp-eco-lockstep with the drain phase in the changed databases' testbench",,,,,,,"sp-phases: 36 runs passed; sp-lockstep: 12 runs, 0 mismatches in 4804198 comparisons over 256017 cycles; lp-eco-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 17038602 comparisons"
ci-3,2026-12-28,44bd05c,.ci/run from a fresh clone with an empty HOME and no ../shared,,,,,,,"25 passed, 0 failed in 945 s, beside two sign-offs of run repair-2"
repair-2,2026-12-28,0c85628,make signoff SIGNOFF_FLAGS=--record in a fresh clone,,,,,,,"all eight layouts from the repaired RTL; signoff-3, signoff-sp-4 and signoff-compact-3 PASS; the 125 MHz grade failed one slew (signoff-fast-2, stopped) and the low-power level the mutant bar (signoff-lp-4); make stopped after them, status 2 in 10195 s; macro-pins-check (14 netlists), sp-macro-pins-check (2) and macro-pins-check-bad passed; least available 12.9 GB (runs/repair-1.rst)"
signoff-3,2026-12-28,0c85628,whole sign-off with --record (run repair-2),1.294,0.000,0.127,0,0,1137028,"SIGNOFF PASS of the frozen block on the repaired RTL: 28 passed, lock N/A; mutants 26 of 30 and 18 of 20, survivors 5 14 20 24 90 104; power 33.87 mW"
signoff-sp-4,2026-12-28,0c85628,whole sign-off with --record (run repair-2),1.124,0.000,0.115,0,0,1201307,"SIGNOFF PASS of the single-port derivative on the repaired RTL: 28 passed; mutants 28 of 30 and 18 of 20; sp-port-check, sp-lockstep and sp-phases passed"
signoff-compact-3,2026-12-28,0c85628,whole sign-off with --record (run repair-2),0.881,0.000,0.108,0,0,1198143,"SIGNOFF PASS of the compact derivative on the repaired RTL: 28 passed; mutants 26 of 30 and 18 of 20"
signoff-fast-2,2026-12-28,0c85628,whole sign-off with --record (run repair-2),,,,,,,"stopped after its electrical check failed: slew 0.690 ns at g_pair[1].u_pair.u_hist.u_macro/B_DIN[14] against 0.595 ns; the grade takes the closing ECO from 29b240d (9 buffers)"
signoff-lp-4,2026-12-28,0c85628,whole sign-off with --record (run repair-2),,,,,,,"SIGNOFF FAIL: 27 passed, mutants 25 of 30 against 26 (survivors 5 14 22 28 29 90 104); the level's testbench takes the drain phase from 44bd05c"
signoff-eco-2,2026-12-28,29b240d,make eco-signoff SIGNOFF_FLAGS=--record on the repair-2 build,0.964,0.000,0.123,0,0,1143469,"SIGNOFF PASS of the ECO database on the repaired RTL: 29 passed incl. frozen; mutants 26 of 30 and 18 of 20; 3358 cells added by the ECO; eco-checks passed"
signoff-compact-eco-3,2026-12-28,29b240d,make compact-eco-signoff SIGNOFF_FLAGS=--record on the repair-2 build,0.723,0.000,0.107,0,0,1198143,"SIGNOFF PASS of the compact derivative with TAGS_LOST on the repaired RTL, testbench with +drain=flight: 29 passed; mutants 27 of 30 and 18 of 20"
signoff-lp-eco-3,2026-12-28,44bd05c,make lp-eco-signoff SIGNOFF_FLAGS=--record on the repair-2 build,0.863,0.000,0.108,0,0,1198097,"SIGNOFF PASS of the low-power level with TAGS_LOST on the repaired RTL, testbench with +drain=flight: 29 passed; mutants 26 of 30 and 18 of 20; power 19.81 mW at 8.0 ns"
signoff-lp-5,2026-12-28,44bd05c,make lp-signoff SIGNOFF_FLAGS=--record on the repair-2 build,0.860,0.000,0.108,0,0,1198097,"SIGNOFF PASS of the low-power level on the repaired RTL, locked testbench with bench/drain.patch: 28 passed; mutants 26 of 30 (mutant 14 caught) and 18 of 20; power 19.67 mW at 8.0 ns; lp-checks passed"
signoff-fast-3,2026-12-28,44bd05c,make fast-signoff SIGNOFF_FLAGS=--record on the repair-2 build with the closing ECO,1.081,0.000,0.120,0,0,,"SIGNOFF FAIL: 27 passed, electrical passed after the closing ECO; mutants 25 of 30 against 26 (survivors 5 14 20 24 25 90 104); the grade takes bench/drain.patch from 8fd2791"
signoff-fast-4,2026-12-28,8fd2791,make fast-signoff SIGNOFF_FLAGS=--record on the repair-2 build,1.081,0.000,0.120,0,0,,"SIGNOFF PASS of the 125 MHz grade on the repaired RTL with the closing ECO and bench/drain.patch: 28 passed; mutants 26 of 30 and 18 of 20; power 36.73 mW at 8.0 ns"
