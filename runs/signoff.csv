name,figure,value
tunny_oce,bench_cycles,25893
tunny_oce,bench_decode_latency_e0,11
tunny_oce,bench_decode_latency_e1,11
tunny_oce,bench_decode_latency_e2,11
tunny_oce,bench_decode_latency_e3,11
tunny_oce,bench_decode_latency_e4,11
tunny_oce,bench_decode_pass_cycles,2048
tunny_oce,bench_lanes,2
tunny_oce,bench_stream_in_cycles_per_sector,512
tunny_oce,bench_stream_out_cycles_per_sector,512
tunny_oce,cell_area_um2,9539.91
tunny_oce,core_area_um2,45598.8
tunny_oce,decode_latency_spread,0
tunny_oce,decode_latency_worst,11
tunny_oce,decode_pass_lane_cycles,4096
tunny_oce,die_area_um2,47468.7
tunny_oce,excepted_endpoints,306
tunny_oce,exceptions,11
tunny_oce,hold_slack_ns,0.001202
tunny_oce,max_delays_ns,6.5
tunny_oce,period_ns,1
tunny_oce,power_mw,73.3088
tunny_oce,setup_slack_ns,0.048021
tunny_oce,synth_cells,56063
tunny_oce,timed_endpoints,48572
tunny_oce,wire_length_um,547442
