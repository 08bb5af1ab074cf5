name,figure,value
sgr_slice,bench_cycles,8047
sgr_slice,bench_row_latency_cycles,15
sgr_slice,bench_rows_per_kcycle,500
sgr_slice,bench_steady_from_ns,406
sgr_slice,bench_steady_to_ns,6951
sgr_slice,cell_area_um2,3313.57
sgr_slice,core_area_um2,9406.43
sgr_slice,die_area_um2,9855.5
sgr_slice,excepted_endpoints,0
sgr_slice,exceptions,9
sgr_slice,hold_slack_ns,0.005249
sgr_slice,period_ns,0.909
sgr_slice,power_mw,34.6057
sgr_slice,setup_slack_ns,0.035833
sgr_slice,synth_cells,19131
sgr_slice,timed_endpoints,26865
sgr_slice,wire_length_um,187886
sgr_top,bench_bf16_rows_per_kcycle,500
sgr_top,bench_cycles,8047
sgr_top,bench_fp8_rows_per_kcycle,500
sgr_top,bench_row_latency_cycles,15
sgr_top,bench_rows_per_kcycle,500
sgr_top,bench_steady_from_ns,406
sgr_top,bench_steady_to_ns,6951
sgr_top,cell_area_um2,4017.4
sgr_top,core_area_um2,100500
sgr_top,die_area_um2,102231
sgr_top,excepted_endpoints,5868
sgr_top,exceptions,19
sgr_top,hold_slack_ns,0.00213
sgr_top,max_delays_ns,37.909
sgr_top,multicycles,21
sgr_top,period_ns,0.909
sgr_top,power_mw,292.361
sgr_top,setup_slack_ns,0.05487
sgr_top,synth_cells,12353
sgr_top,timed_endpoints,48544
sgr_top,wire_length_um,341639
