run,date,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
synth-1,2026-12-25,76293bb,synthesis,,,,,,861709,first synthesis at REORDER_DEPTH 10: 48127 cells and 10471 flops
place-1,2026-12-25,446c98d,global placement,0.812,0.000,-0.352,0.100,,1013996,ideal clocks; utilization 52.84 % at floorplan; scan stitched into 8 chains
