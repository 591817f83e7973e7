name,figure,value
uaru_fec,bench_bist_cycles,5132
uaru_fec,bench_block_cycles,2910
uaru_fec,bench_block_cycles_least,2751
uaru_fec,bench_block_cycles_worst,3059
uaru_fec,bench_busy_end_ns,39429
uaru_fec,bench_busy_ingest_pct,0
uaru_fec,bench_busy_resident,6
uaru_fec,bench_busy_retire_pct,45
uaru_fec,bench_busy_start_ns,37929
uaru_fec,bench_carry_hold_undone_positions,3
uaru_fec,bench_cut_sweeps,0
uaru_fec,bench_malformed_counted,255
uaru_fec,bench_rejected_decodes,13858
uaru_fec,bench_repeated_positions,1386
uaru_fec,bench_retire_stalls,6
uaru_fec,bench_threshold_rejected_decodes,6249
uaru_fec,bench_undone_positions,12
uaru_fec,cell_area_um2,9640.14
uaru_fec,core_area_um2,35076.1
uaru_fec,die_area_um2,35907
uaru_fec,excepted_endpoints,18
uaru_fec,exceptions,15
uaru_fec,hold_slack_ns,0.00742
uaru_fec,max_delays_ns,1
uaru_fec,period_ns,1
uaru_fec,power_mw,97.9597
uaru_fec,setup_slack_ns,0.036195
uaru_fec,synth_cells,57525
uaru_fec,timed_endpoints,64618
uaru_fec,wire_length_um,489509
