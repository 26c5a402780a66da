name,figure,value
dce,bench_cycles,113906
dce,bench_cycles_per_line,2048
dce,bench_frame_cycles,11474
dce,bench_memory_test_cycles,20483
dce,bench_stream_end_ns,873730
dce,bench_stream_start_ns,18986
dce,cell_area_um2,699362
dce,core_area_um2,2.62716e+06
dce,die_area_um2,2.71612e+06
dce,excepted_endpoints,2064
dce,exceptions,11
dce,hold_slack_ns,0.066118
dce,max_delays_ns,68.695
dce,period_ns,8.695
dce,power_mw,43.1907
dce,setup_slack_ns,0.166808
dce,synth_cells,40571
dce,timed_endpoints,24246
dce,wire_length_um,2.29462e+06
