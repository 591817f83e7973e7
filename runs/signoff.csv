name,figure,value
uaru_fec,bench_bist_cycles,5272
uaru_fec,bench_block_cycles,2507
uaru_fec,bench_block_cycles_least,2283
uaru_fec,bench_block_cycles_worst,2700
uaru_fec,bench_busy_end_ns,33588
uaru_fec,bench_busy_ingest_pct,0
uaru_fec,bench_busy_resident,6
uaru_fec,bench_busy_retire_pct,54
uaru_fec,bench_busy_start_ns,32088
uaru_fec,bench_capped_cut_sweeps,0
uaru_fec,bench_carry_hold_undone_positions,3
uaru_fec,bench_cut_sweeps,0
uaru_fec,bench_end_wait_spills,6
uaru_fec,bench_ingest_stall_worst,2753
uaru_fec,bench_malformed_counted,255
uaru_fec,bench_rejected_decodes,13672
uaru_fec,bench_repeated_positions,1809
uaru_fec,bench_retire_stalls,6
uaru_fec,bench_threshold_rejected_decodes,3389
uaru_fec,bench_undone_positions,12
uaru_fec,cell_area_um2,9924.56
uaru_fec,core_area_um2,35076.1
uaru_fec,die_area_um2,35907
uaru_fec,excepted_endpoints,18
uaru_fec,exceptions,15
uaru_fec,hold_slack_ns,0.011727
uaru_fec,max_delays_ns,1
uaru_fec,period_ns,1
uaru_fec,power_mw,99.6162
uaru_fec,setup_slack_ns,0.110337
uaru_fec,synth_cells,58939
uaru_fec,timed_endpoints,65548
uaru_fec,wire_length_um,509076
uaru_fec_1g1,bench_bist_cycles,5272
uaru_fec_1g1,bench_block_cycles,2507
uaru_fec_1g1,bench_block_cycles_least,2283
uaru_fec_1g1,bench_block_cycles_worst,2700
uaru_fec_1g1,bench_busy_end_ns,30564
uaru_fec_1g1,bench_busy_ingest_pct,0
uaru_fec_1g1,bench_busy_resident,6
uaru_fec_1g1,bench_busy_retire_pct,54
uaru_fec_1g1,bench_busy_start_ns,29200
uaru_fec_1g1,bench_capped_cut_sweeps,0
uaru_fec_1g1,bench_carry_hold_undone_positions,3
uaru_fec_1g1,bench_cut_sweeps,0
uaru_fec_1g1,bench_end_wait_spills,6
uaru_fec_1g1,bench_ingest_stall_worst,2753
uaru_fec_1g1,bench_malformed_counted,255
uaru_fec_1g1,bench_rejected_decodes,13672
uaru_fec_1g1,bench_repeated_positions,1809
uaru_fec_1g1,bench_retire_stalls,6
uaru_fec_1g1,bench_threshold_rejected_decodes,3389
uaru_fec_1g1,bench_undone_positions,12
uaru_fec_1g1,cell_area_um2,9924.56
uaru_fec_1g1,core_area_um2,35076.1
uaru_fec_1g1,die_area_um2,35907
uaru_fec_1g1,excepted_endpoints,18
uaru_fec_1g1,exceptions,15
uaru_fec_1g1,hold_slack_ns,0.011727
uaru_fec_1g1,max_delays_ns,0.909
uaru_fec_1g1,period_ns,0.909
uaru_fec_1g1,power_mw,105.153
uaru_fec_1g1,setup_slack_ns,0.019337
uaru_fec_1g1,synth_cells,58939
uaru_fec_1g1,timed_endpoints,65548
uaru_fec_1g1,wire_length_um,509076
uaru_fec_eco,bench_bist_cycles,5272
uaru_fec_eco,bench_block_cycles,2506
uaru_fec_eco,bench_block_cycles_least,2287
uaru_fec_eco,bench_block_cycles_worst,2725
uaru_fec_eco,bench_busy_end_ns,37017
uaru_fec_eco,bench_busy_ingest_pct,0
uaru_fec_eco,bench_busy_resident,6
uaru_fec_eco,bench_busy_retire_pct,52
uaru_fec_eco,bench_busy_start_ns,35517
uaru_fec_eco,bench_capped_cut_sweeps,0
uaru_fec_eco,bench_carry_hold_undone_positions,3
uaru_fec_eco,bench_cut_sweeps,0
uaru_fec_eco,bench_end_wait_spills,6
uaru_fec_eco,bench_ingest_stall_worst,2491
uaru_fec_eco,bench_malformed_counted,255
uaru_fec_eco,bench_rejected_decodes,10619
uaru_fec_eco,bench_repeated_positions,1394
uaru_fec_eco,bench_retire_stalls,6
uaru_fec_eco,bench_threshold_rejected_decodes,3389
uaru_fec_eco,bench_undone_positions,12
uaru_fec_eco,cell_area_um2,9871.21
uaru_fec_eco,core_area_um2,35076.1
uaru_fec_eco,die_area_um2,35907
uaru_fec_eco,excepted_endpoints,18
uaru_fec_eco,exceptions,15
uaru_fec_eco,hold_slack_ns,0.011756
uaru_fec_eco,max_delays_ns,1
uaru_fec_eco,period_ns,1
uaru_fec_eco,power_mw,98.5408
uaru_fec_eco,setup_slack_ns,0.121061
uaru_fec_eco,synth_cells,58430
uaru_fec_eco,timed_endpoints,65536
uaru_fec_eco,wire_length_um,486690
uaru_fec_eco_1g1,bench_bist_cycles,5272
uaru_fec_eco_1g1,bench_block_cycles,2506
uaru_fec_eco_1g1,bench_block_cycles_least,2287
uaru_fec_eco_1g1,bench_block_cycles_worst,2725
uaru_fec_eco_1g1,bench_busy_end_ns,33684
uaru_fec_eco_1g1,bench_busy_ingest_pct,0
uaru_fec_eco_1g1,bench_busy_resident,6
uaru_fec_eco_1g1,bench_busy_retire_pct,52
uaru_fec_eco_1g1,bench_busy_start_ns,32320
uaru_fec_eco_1g1,bench_capped_cut_sweeps,0
uaru_fec_eco_1g1,bench_carry_hold_undone_positions,3
uaru_fec_eco_1g1,bench_cut_sweeps,0
uaru_fec_eco_1g1,bench_end_wait_spills,6
uaru_fec_eco_1g1,bench_ingest_stall_worst,2491
uaru_fec_eco_1g1,bench_malformed_counted,255
uaru_fec_eco_1g1,bench_rejected_decodes,10619
uaru_fec_eco_1g1,bench_repeated_positions,1394
uaru_fec_eco_1g1,bench_retire_stalls,6
uaru_fec_eco_1g1,bench_threshold_rejected_decodes,3389
uaru_fec_eco_1g1,bench_undone_positions,12
uaru_fec_eco_1g1,cell_area_um2,9871.21
uaru_fec_eco_1g1,core_area_um2,35076.1
uaru_fec_eco_1g1,die_area_um2,35907
uaru_fec_eco_1g1,excepted_endpoints,18
uaru_fec_eco_1g1,exceptions,15
uaru_fec_eco_1g1,hold_slack_ns,0.011756
uaru_fec_eco_1g1,max_delays_ns,0.909
uaru_fec_eco_1g1,period_ns,0.909
uaru_fec_eco_1g1,power_mw,103.965
uaru_fec_eco_1g1,setup_slack_ns,0.030061
uaru_fec_eco_1g1,synth_cells,58430
uaru_fec_eco_1g1,timed_endpoints,65536
uaru_fec_eco_1g1,wire_length_um,486690
uaru_fec_portrait,bench_bist_cycles,5272
uaru_fec_portrait,bench_block_cycles,2507
uaru_fec_portrait,bench_block_cycles_least,2283
uaru_fec_portrait,bench_block_cycles_worst,2700
uaru_fec_portrait,bench_busy_end_ns,33588
uaru_fec_portrait,bench_busy_ingest_pct,0
uaru_fec_portrait,bench_busy_resident,6
uaru_fec_portrait,bench_busy_retire_pct,54
uaru_fec_portrait,bench_busy_start_ns,32088
uaru_fec_portrait,bench_capped_cut_sweeps,0
uaru_fec_portrait,bench_carry_hold_undone_positions,3
uaru_fec_portrait,bench_cut_sweeps,0
uaru_fec_portrait,bench_end_wait_spills,6
uaru_fec_portrait,bench_ingest_stall_worst,2753
uaru_fec_portrait,bench_malformed_counted,255
uaru_fec_portrait,bench_rejected_decodes,13672
uaru_fec_portrait,bench_repeated_positions,1809
uaru_fec_portrait,bench_retire_stalls,6
uaru_fec_portrait,bench_threshold_rejected_decodes,3389
uaru_fec_portrait,bench_undone_positions,12
uaru_fec_portrait,cell_area_um2,9928.82
uaru_fec_portrait,core_area_um2,35076.2
uaru_fec_portrait,die_area_um2,35906.9
uaru_fec_portrait,excepted_endpoints,18
uaru_fec_portrait,exceptions,15
uaru_fec_portrait,hold_slack_ns,0.011817
uaru_fec_portrait,max_delays_ns,1
uaru_fec_portrait,period_ns,1
uaru_fec_portrait,power_mw,99.6417
uaru_fec_portrait,setup_slack_ns,0.111141
uaru_fec_portrait,synth_cells,58939
uaru_fec_portrait,timed_endpoints,65548
uaru_fec_portrait,wire_length_um,490190
uaru_fec_portrait_1g1,bench_bist_cycles,5272
uaru_fec_portrait_1g1,bench_block_cycles,2507
uaru_fec_portrait_1g1,bench_block_cycles_least,2283
uaru_fec_portrait_1g1,bench_block_cycles_worst,2700
uaru_fec_portrait_1g1,bench_busy_end_ns,30564
uaru_fec_portrait_1g1,bench_busy_ingest_pct,0
uaru_fec_portrait_1g1,bench_busy_resident,6
uaru_fec_portrait_1g1,bench_busy_retire_pct,54
uaru_fec_portrait_1g1,bench_busy_start_ns,29200
uaru_fec_portrait_1g1,bench_capped_cut_sweeps,0
uaru_fec_portrait_1g1,bench_carry_hold_undone_positions,3
uaru_fec_portrait_1g1,bench_cut_sweeps,0
uaru_fec_portrait_1g1,bench_end_wait_spills,6
uaru_fec_portrait_1g1,bench_ingest_stall_worst,2753
uaru_fec_portrait_1g1,bench_malformed_counted,255
uaru_fec_portrait_1g1,bench_rejected_decodes,13672
uaru_fec_portrait_1g1,bench_repeated_positions,1809
uaru_fec_portrait_1g1,bench_retire_stalls,6
uaru_fec_portrait_1g1,bench_threshold_rejected_decodes,3389
uaru_fec_portrait_1g1,bench_undone_positions,12
uaru_fec_portrait_1g1,cell_area_um2,9928.82
uaru_fec_portrait_1g1,core_area_um2,35076.2
uaru_fec_portrait_1g1,die_area_um2,35906.9
uaru_fec_portrait_1g1,excepted_endpoints,18
uaru_fec_portrait_1g1,exceptions,15
uaru_fec_portrait_1g1,hold_slack_ns,0.011817
uaru_fec_portrait_1g1,max_delays_ns,0.909
uaru_fec_portrait_1g1,period_ns,0.909
uaru_fec_portrait_1g1,power_mw,105.181
uaru_fec_portrait_1g1,setup_slack_ns,0.020141
uaru_fec_portrait_1g1,synth_cells,58939
uaru_fec_portrait_1g1,timed_endpoints,65548
uaru_fec_portrait_1g1,wire_length_um,490190
