name,figure,value
schist_ttm,bench_cycles,26354
schist_ttm,bench_merge_mtags_per_s,117.51
schist_ttm,bench_sustained_mhits_per_s,109.78
schist_ttm,cell_area_um2,1.13708e+06
schist_ttm,core_area_um2,3.02401e+06
schist_ttm,die_area_um2,3.18791e+06
schist_ttm,excepted_endpoints,1296
schist_ttm,exceptions,16
schist_ttm,hold_slack_ns,0.120995
schist_ttm,max_delays_ns,33.51
schist_ttm,period_ns,8.51
schist_ttm,power_mw,33.6178
schist_ttm,setup_slack_ns,1.12244
schist_ttm,synth_cells,47988
schist_ttm,timed_endpoints,47585
schist_ttm,wire_length_um,3.52575e+06
schist_ttm_compact,bench_cycles,26354
schist_ttm_compact,bench_merge_mtags_per_s,117.51
schist_ttm_compact,bench_sustained_mhits_per_s,109.78
schist_ttm_compact,cell_area_um2,1.1961e+06
schist_ttm_compact,core_area_um2,2.27747e+06
schist_ttm_compact,die_area_um2,2.42e+06
schist_ttm_compact,excepted_endpoints,1296
schist_ttm_compact,exceptions,16
schist_ttm_compact,hold_slack_ns,0.115314
schist_ttm_compact,max_delays_ns,33.51
schist_ttm_compact,period_ns,8.51
schist_ttm_compact,power_mw,35.0993
schist_ttm_compact,setup_slack_ns,1.09118
schist_ttm_compact,synth_cells,50475
schist_ttm_compact,timed_endpoints,47595
schist_ttm_compact,wire_length_um,3.62103e+06
schist_ttm_compact_eco,bench_cycles,26354
schist_ttm_compact_eco,bench_merge_mtags_per_s,117.51
schist_ttm_compact_eco,bench_sustained_mhits_per_s,109.78
schist_ttm_compact_eco,cell_area_um2,1.1961e+06
schist_ttm_compact_eco,core_area_um2,2.27747e+06
schist_ttm_compact_eco,die_area_um2,2.42e+06
schist_ttm_compact_eco,excepted_endpoints,1296
schist_ttm_compact_eco,exceptions,16
schist_ttm_compact_eco,hold_slack_ns,0.113716
schist_ttm_compact_eco,max_delays_ns,33.51
schist_ttm_compact_eco,period_ns,8.51
schist_ttm_compact_eco,power_mw,35.2286
schist_ttm_compact_eco,setup_slack_ns,1.00401
schist_ttm_compact_eco,synth_cells,50334
schist_ttm_compact_eco,timed_endpoints,47674
schist_ttm_compact_eco,wire_length_um,3.63759e+06
schist_ttm_eco,bench_cycles,26354
schist_ttm_eco,bench_merge_mtags_per_s,117.51
schist_ttm_eco,bench_sustained_mhits_per_s,109.78
schist_ttm_eco,cell_area_um2,1.14351e+06
schist_ttm_eco,core_area_um2,3.02401e+06
schist_ttm_eco,die_area_um2,3.18791e+06
schist_ttm_eco,excepted_endpoints,1296
schist_ttm_eco,exceptions,16
schist_ttm_eco,hold_slack_ns,0.110486
schist_ttm_eco,max_delays_ns,33.51
schist_ttm_eco,period_ns,8.51
schist_ttm_eco,power_mw,34.1198
schist_ttm_eco,setup_slack_ns,0.697243
schist_ttm_eco,synth_cells,47988
schist_ttm_eco,timed_endpoints,47585
schist_ttm_eco,wire_length_um,3.57493e+06
schist_ttm_fast,bench_cycles,26391
schist_ttm_fast,bench_merge_mtags_per_s,125
schist_ttm_fast,bench_sustained_mhits_per_s,116.78
schist_ttm_fast,cell_area_um2,1.16209e+06
schist_ttm_fast,core_area_um2,2.27747e+06
schist_ttm_fast,die_area_um2,2.42e+06
schist_ttm_fast,excepted_endpoints,1296
schist_ttm_fast,exceptions,16
schist_ttm_fast,hold_slack_ns,0.124285
schist_ttm_fast,max_delays_ns,33
schist_ttm_fast,period_ns,8
schist_ttm_fast,power_mw,36.6399
schist_ttm_fast,setup_slack_ns,1.05316
schist_ttm_fast,synth_cells,50580
schist_ttm_fast,timed_endpoints,47585
schist_ttm_fast,wire_length_um,3.68159e+06
schist_ttm_lp,bench_cycles,26391
schist_ttm_lp,bench_merge_mtags_per_s,125
schist_ttm_lp,bench_sustained_mhits_per_s,116.78
schist_ttm_lp,cell_area_um2,1.18963e+06
schist_ttm_lp,core_area_um2,2.27747e+06
schist_ttm_lp,die_area_um2,2.42e+06
schist_ttm_lp,excepted_endpoints,1296
schist_ttm_lp,exceptions,16
schist_ttm_lp,hold_slack_ns,0.108204
schist_ttm_lp,max_delays_ns,33
schist_ttm_lp,period_ns,8
schist_ttm_lp,power_mw,19.5038
schist_ttm_lp,setup_slack_ns,0.948317
schist_ttm_lp,synth_cells,48396
schist_ttm_lp,timed_endpoints,47780
schist_ttm_lp,wire_length_um,3.76201e+06
schist_ttm_lp_eco,bench_cycles,26391
schist_ttm_lp_eco,bench_merge_mtags_per_s,125
schist_ttm_lp_eco,bench_sustained_mhits_per_s,116.78
schist_ttm_lp_eco,cell_area_um2,1.18963e+06
schist_ttm_lp_eco,core_area_um2,2.27747e+06
schist_ttm_lp_eco,die_area_um2,2.42e+06
schist_ttm_lp_eco,excepted_endpoints,1296
schist_ttm_lp_eco,exceptions,16
schist_ttm_lp_eco,hold_slack_ns,0.109683
schist_ttm_lp_eco,max_delays_ns,33
schist_ttm_lp_eco,period_ns,8
schist_ttm_lp_eco,power_mw,19.6263
schist_ttm_lp_eco,setup_slack_ns,0.706028
schist_ttm_lp_eco,synth_cells,48005
schist_ttm_lp_eco,timed_endpoints,47854
schist_ttm_lp_eco,wire_length_um,3.7803e+06
schist_ttm_sp,bench_cycles,26354
schist_ttm_sp,bench_merge_mtags_per_s,117.51
schist_ttm_sp,bench_sustained_mhits_per_s,109.78
schist_ttm_sp,cell_area_um2,1.19807e+06
schist_ttm_sp,core_area_um2,2.06078e+06
schist_ttm_sp,die_area_um2,2.19996e+06
schist_ttm_sp,excepted_endpoints,1296
schist_ttm_sp,exceptions,16
schist_ttm_sp,hold_slack_ns,0.102299
schist_ttm_sp,max_delays_ns,33.51
schist_ttm_sp,period_ns,8.51
schist_ttm_sp,power_mw,35.5709
schist_ttm_sp,setup_slack_ns,1.06012
schist_ttm_sp,synth_cells,51602
schist_ttm_sp,timed_endpoints,48688
schist_ttm_sp,wire_length_um,3.51528e+06
