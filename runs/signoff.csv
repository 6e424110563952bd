name,figure,value
schist_ttm,bench_cycles,26354
schist_ttm,bench_merge_mtags_per_s,117.51
schist_ttm,bench_sustained_mhits_per_s,109.78
schist_ttm,cell_area_um2,1.13703e+06
schist_ttm,core_area_um2,3.02401e+06
schist_ttm,die_area_um2,3.18791e+06
schist_ttm,excepted_endpoints,1296
schist_ttm,exceptions,16
schist_ttm,hold_slack_ns,0.12732
schist_ttm,max_delays_ns,33.51
schist_ttm,period_ns,8.51
schist_ttm,power_mw,33.8662
schist_ttm,setup_slack_ns,1.29442
schist_ttm,synth_cells,48133
schist_ttm,timed_endpoints,47453
schist_ttm,wire_length_um,3.48515e+06
schist_ttm_compact,bench_cycles,26354
schist_ttm_compact,bench_merge_mtags_per_s,117.51
schist_ttm_compact,bench_sustained_mhits_per_s,109.78
schist_ttm_compact,cell_area_um2,1.19814e+06
schist_ttm_compact,core_area_um2,2.27747e+06
schist_ttm_compact,die_area_um2,2.42e+06
schist_ttm_compact,excepted_endpoints,1296
schist_ttm_compact,exceptions,16
schist_ttm_compact,hold_slack_ns,0.107779
schist_ttm_compact,max_delays_ns,33.51
schist_ttm_compact,period_ns,8.51
schist_ttm_compact,power_mw,35.1042
schist_ttm_compact,setup_slack_ns,0.881314
schist_ttm_compact,synth_cells,50325
schist_ttm_compact,timed_endpoints,47468
schist_ttm_compact,wire_length_um,3.74443e+06
schist_ttm_compact_eco,bench_cycles,26354
schist_ttm_compact_eco,bench_merge_mtags_per_s,117.51
schist_ttm_compact_eco,bench_sustained_mhits_per_s,109.78
schist_ttm_compact_eco,cell_area_um2,1.19814e+06
schist_ttm_compact_eco,core_area_um2,2.27747e+06
schist_ttm_compact_eco,die_area_um2,2.42e+06
schist_ttm_compact_eco,excepted_endpoints,1296
schist_ttm_compact_eco,exceptions,16
schist_ttm_compact_eco,hold_slack_ns,0.107451
schist_ttm_compact_eco,max_delays_ns,33.51
schist_ttm_compact_eco,period_ns,8.51
schist_ttm_compact_eco,power_mw,35.2353
schist_ttm_compact_eco,setup_slack_ns,0.72312
schist_ttm_compact_eco,synth_cells,50449
schist_ttm_compact_eco,timed_endpoints,47548
schist_ttm_compact_eco,wire_length_um,3.7643e+06
schist_ttm_eco,bench_cycles,26354
schist_ttm_eco,bench_merge_mtags_per_s,117.51
schist_ttm_eco,bench_sustained_mhits_per_s,109.78
schist_ttm_eco,cell_area_um2,1.14347e+06
schist_ttm_eco,core_area_um2,3.02401e+06
schist_ttm_eco,die_area_um2,3.18791e+06
schist_ttm_eco,excepted_endpoints,1296
schist_ttm_eco,exceptions,16
schist_ttm_eco,hold_slack_ns,0.122761
schist_ttm_eco,max_delays_ns,33.51
schist_ttm_eco,period_ns,8.51
schist_ttm_eco,power_mw,34.3584
schist_ttm_eco,setup_slack_ns,0.964246
schist_ttm_eco,synth_cells,48133
schist_ttm_eco,timed_endpoints,47453
schist_ttm_eco,wire_length_um,3.53522e+06
schist_ttm_fast,bench_cycles,26391
schist_ttm_fast,bench_merge_mtags_per_s,125
schist_ttm_fast,bench_sustained_mhits_per_s,116.78
schist_ttm_fast,cell_area_um2,1.16563e+06
schist_ttm_fast,core_area_um2,2.27747e+06
schist_ttm_fast,die_area_um2,2.42e+06
schist_ttm_fast,excepted_endpoints,1296
schist_ttm_fast,exceptions,16
schist_ttm_fast,hold_slack_ns,0.120019
schist_ttm_fast,max_delays_ns,33
schist_ttm_fast,period_ns,8
schist_ttm_fast,power_mw,36.7321
schist_ttm_fast,setup_slack_ns,1.08117
schist_ttm_fast,synth_cells,50647
schist_ttm_fast,timed_endpoints,47453
schist_ttm_fast,wire_length_um,3.68381e+06
schist_ttm_lp,bench_cycles,26391
schist_ttm_lp,bench_merge_mtags_per_s,125
schist_ttm_lp,bench_sustained_mhits_per_s,116.78
schist_ttm_lp,cell_area_um2,1.1981e+06
schist_ttm_lp,core_area_um2,2.27747e+06
schist_ttm_lp,die_area_um2,2.42e+06
schist_ttm_lp,excepted_endpoints,1296
schist_ttm_lp,exceptions,16
schist_ttm_lp,hold_slack_ns,0.107803
schist_ttm_lp,max_delays_ns,33
schist_ttm_lp,period_ns,8
schist_ttm_lp,power_mw,19.6672
schist_ttm_lp,setup_slack_ns,0.860026
schist_ttm_lp,synth_cells,48341
schist_ttm_lp,timed_endpoints,47642
schist_ttm_lp,wire_length_um,3.87065e+06
schist_ttm_lp_eco,bench_cycles,26391
schist_ttm_lp_eco,bench_merge_mtags_per_s,125
schist_ttm_lp_eco,bench_sustained_mhits_per_s,116.78
schist_ttm_lp_eco,cell_area_um2,1.1981e+06
schist_ttm_lp_eco,core_area_um2,2.27747e+06
schist_ttm_lp_eco,die_area_um2,2.42e+06
schist_ttm_lp_eco,excepted_endpoints,1296
schist_ttm_lp_eco,exceptions,16
schist_ttm_lp_eco,hold_slack_ns,0.108071
schist_ttm_lp_eco,max_delays_ns,33
schist_ttm_lp_eco,period_ns,8
schist_ttm_lp_eco,power_mw,19.8054
schist_ttm_lp_eco,setup_slack_ns,0.86286
schist_ttm_lp_eco,synth_cells,48409
schist_ttm_lp_eco,timed_endpoints,47721
schist_ttm_lp_eco,wire_length_um,3.89056e+06
schist_ttm_sp,bench_cycles,26354
schist_ttm_sp,bench_merge_mtags_per_s,117.51
schist_ttm_sp,bench_sustained_mhits_per_s,109.78
schist_ttm_sp,cell_area_um2,1.20131e+06
schist_ttm_sp,core_area_um2,2.06078e+06
schist_ttm_sp,die_area_um2,2.19996e+06
schist_ttm_sp,excepted_endpoints,1296
schist_ttm_sp,exceptions,16
schist_ttm_sp,hold_slack_ns,0.114667
schist_ttm_sp,max_delays_ns,33.51
schist_ttm_sp,period_ns,8.51
schist_ttm_sp,power_mw,36.2455
schist_ttm_sp,setup_slack_ns,1.12433
schist_ttm_sp,synth_cells,51542
schist_ttm_sp,timed_endpoints,48567
schist_ttm_sp,wire_length_um,3.48679e+06
