name,figure,value
sgr_slice,bench_cycles,8047
sgr_slice,bench_row_latency_cycles,15
sgr_slice,bench_rows_per_kcycle,500
sgr_slice,bench_steady_from_ns,406
sgr_slice,bench_steady_to_ns,6951
sgr_slice,cell_area_um2,3708.18
sgr_slice,core_area_um2,9406.43
sgr_slice,die_area_um2,9855.5
sgr_slice,excepted_endpoints,0
sgr_slice,exceptions,9
sgr_slice,hold_slack_ns,0.010577
sgr_slice,period_ns,0.909
sgr_slice,power_mw,36.1947
sgr_slice,setup_slack_ns,0.051333
sgr_slice,synth_cells,19131
sgr_slice,timed_endpoints,26871
sgr_slice,wire_length_um,198597
