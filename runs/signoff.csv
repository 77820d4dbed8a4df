name,figure,value
rfc,bench_compose_latency_cycles,7
rfc,bench_guide_cycles,32768
rfc,bench_guide_words,16384
rfc,bench_stream_cycles,32768
rfc,bench_stream_end_ns,77083.9
rfc,bench_stream_pixels,16384
rfc,bench_stream_start_ns,44315.9
rfc,cell_area_um2,10422
rfc,core_area_um2,31387.8
rfc,cycles_per_pixel,2
rfc,die_area_um2,33034.8
rfc,die_aspect,2
rfc,excepted_endpoints,214
rfc,exceptions,14
rfc,hold_slack_ns,0.00204
rfc,max_delays_ns,1
rfc,period_ns,1
rfc,power_mw,69.2302
rfc,setup_slack_ns,0.008516
rfc,synth_cells,65091
rfc,timed_endpoints,43819
rfc,wire_length_um,462049
