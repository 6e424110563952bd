name,figure,value
schist_ttm,bench_cycles,26349
schist_ttm,bench_merge_mtags_per_s,117.51
schist_ttm,bench_sustained_mhits_per_s,109.77
schist_ttm,cell_area_um2,1.13708e+06
schist_ttm,core_area_um2,3.02401e+06
schist_ttm,die_area_um2,3.18791e+06
schist_ttm,excepted_endpoints,1296
schist_ttm,exceptions,16
schist_ttm,hold_slack_ns,0.120995
schist_ttm,max_delays_ns,33.51
schist_ttm,period_ns,8.51
schist_ttm,power_mw,33.7404
schist_ttm,setup_slack_ns,1.12244
schist_ttm,synth_cells,47988
schist_ttm,timed_endpoints,47585
schist_ttm,wire_length_um,3.52575e+06
