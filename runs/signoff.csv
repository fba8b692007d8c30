name,figure,value
mrl,bench_first_chunk_cycles,11
mrl,bench_one_group_1_chunks_walks_per_kcycle,1000
mrl,bench_one_group_3_chunks_2_apart_walks_per_kcycle,1000
mrl,bench_one_group_3_chunks_3_apart_walks_per_kcycle,985
mrl,bench_one_group_3_chunks_4_apart_walks_per_kcycle,977
mrl,bench_one_group_4_chunks_walks_per_kcycle,1000
mrl,bench_one_group_8_chunks_walks_per_kcycle,391
mrl,bench_same_bank_walks_per_kcycle,500
mrl,bench_walks_per_kcycle,1295
mrl,cell_area_um2,5903.43
mrl,core_area_um2,154679
mrl,die_area_um2,156487
mrl,excepted_endpoints,8
mrl,exceptions,6
mrl,hold_slack_ns,0.00811
mrl,max_delays_ns,1.1765
mrl,period_ns,1.1765
mrl,power_mw,433.174
mrl,setup_slack_ns,0.135694
mrl,synth_cells,25429
mrl,timed_endpoints,38158
mrl,wire_length_um,684790
mrl_935,bench_first_chunk_cycles,11
mrl_935,bench_one_group_1_chunks_walks_per_kcycle,1000
mrl_935,bench_one_group_3_chunks_2_apart_walks_per_kcycle,1000
mrl_935,bench_one_group_3_chunks_3_apart_walks_per_kcycle,985
mrl_935,bench_one_group_3_chunks_4_apart_walks_per_kcycle,977
mrl_935,bench_one_group_4_chunks_walks_per_kcycle,1000
mrl_935,bench_one_group_8_chunks_walks_per_kcycle,391
mrl_935,bench_same_bank_walks_per_kcycle,500
mrl_935,bench_walks_per_kcycle,1295
mrl_935,cell_area_um2,6022.58
mrl_935,core_area_um2,154679
mrl_935,die_area_um2,156487
mrl_935,excepted_endpoints,8
mrl_935,exceptions,6
mrl_935,hold_slack_ns,0.005785
mrl_935,max_delays_ns,1.0695
mrl_935,period_ns,1.0695
mrl_935,power_mw,475.503
mrl_935,setup_slack_ns,0.095254
mrl_935,synth_cells,25957
mrl_935,timed_endpoints,38430
mrl_935,wire_length_um,666431
mrl_eco1,bench_first_chunk_cycles,11
mrl_eco1,bench_one_group_1_chunks_walks_per_kcycle,1000
mrl_eco1,bench_one_group_3_chunks_2_apart_walks_per_kcycle,1000
mrl_eco1,bench_one_group_3_chunks_3_apart_walks_per_kcycle,985
mrl_eco1,bench_one_group_3_chunks_4_apart_walks_per_kcycle,977
mrl_eco1,bench_one_group_4_chunks_walks_per_kcycle,1000
mrl_eco1,bench_one_group_8_chunks_walks_per_kcycle,391
mrl_eco1,bench_same_bank_walks_per_kcycle,500
mrl_eco1,bench_walks_per_kcycle,1295
mrl_eco1,cell_area_um2,5984.19
mrl_eco1,core_area_um2,154679
mrl_eco1,die_area_um2,156487
mrl_eco1,excepted_endpoints,8
mrl_eco1,exceptions,6
mrl_eco1,hold_slack_ns,0.007957
mrl_eco1,max_delays_ns,1.1765
mrl_eco1,period_ns,1.1765
mrl_eco1,power_mw,433.282
mrl_eco1,setup_slack_ns,0.111274
mrl_eco1,synth_cells,25837
mrl_eco1,timed_endpoints,38430
mrl_eco1,wire_length_um,703523
mrl_slice,bench_first_chunk_cycles,11
mrl_slice,bench_one_group_1_chunks_walks_per_kcycle,1000
mrl_slice,bench_one_group_3_chunks_2_apart_walks_per_kcycle,1000
mrl_slice,bench_one_group_3_chunks_3_apart_walks_per_kcycle,985
mrl_slice,bench_one_group_3_chunks_4_apart_walks_per_kcycle,977
mrl_slice,bench_one_group_4_chunks_walks_per_kcycle,1000
mrl_slice,bench_one_group_8_chunks_walks_per_kcycle,391
mrl_slice,bench_same_bank_walks_per_kcycle,500
mrl_slice,bench_walks_per_kcycle,1295
mrl_slice,cell_area_um2,2688.51
mrl_slice,core_area_um2,13488.9
mrl_slice,die_area_um2,14511.2
mrl_slice,excepted_endpoints,0
mrl_slice,exceptions,2
mrl_slice,hold_slack_ns,0.013847
mrl_slice,period_ns,1.1765
mrl_slice,power_mw,53.3231
mrl_slice,setup_slack_ns,0.18268
mrl_slice,synth_cells,14998
mrl_slice,timed_endpoints,15768
mrl_slice,wire_length_um,136564
mrl_slice_935,bench_first_chunk_cycles,11
mrl_slice_935,bench_one_group_1_chunks_walks_per_kcycle,1000
mrl_slice_935,bench_one_group_3_chunks_2_apart_walks_per_kcycle,1000
mrl_slice_935,bench_one_group_3_chunks_3_apart_walks_per_kcycle,985
mrl_slice_935,bench_one_group_3_chunks_4_apart_walks_per_kcycle,977
mrl_slice_935,bench_one_group_4_chunks_walks_per_kcycle,1000
mrl_slice_935,bench_one_group_8_chunks_walks_per_kcycle,391
mrl_slice_935,bench_same_bank_walks_per_kcycle,500
mrl_slice_935,bench_walks_per_kcycle,1295
mrl_slice_935,cell_area_um2,2670.9
mrl_slice_935,core_area_um2,13488.9
mrl_slice_935,die_area_um2,14511.2
mrl_slice_935,excepted_endpoints,0
mrl_slice_935,exceptions,2
mrl_slice_935,hold_slack_ns,0.013951
mrl_slice_935,period_ns,1.0695
mrl_slice_935,power_mw,58.5316
mrl_slice_935,setup_slack_ns,0.119526
mrl_slice_935,synth_cells,14882
mrl_slice_935,timed_endpoints,15768
mrl_slice_935,wire_length_um,145508
