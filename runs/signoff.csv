name,figure,value
d2drx,bench_cycles,16244
d2drx,bench_stream_end_ns,14439.6
d2drx,bench_stream_gbps,1024
d2drx,bench_stream_start_ns,6439.56
d2drx,cell_area_um2,4094.31
d2drx,core_area_um2,73808.6
d2drx,die_area_um2,73946.3
d2drx,excepted_endpoints,80
d2drx,exceptions,10
d2drx,hold_slack_ns,0.007839
d2drx,max_delays_ns,10.8889
d2drx,period_ns,0.888889
d2drx,power_mw,154.083
d2drx,setup_slack_ns,0.009139
d2drx,synth_cells,20701
d2drx,timed_endpoints,30364
d2drx,wire_length_um,221466
d2drx-rel11,bench_cycles,16244
d2drx-rel11,bench_stream_end_ns,14439.6
d2drx-rel11,bench_stream_gbps,1024
d2drx-rel11,bench_stream_start_ns,6439.56
d2drx-rel11,cell_area_um2,4095.07
d2drx-rel11,core_area_um2,73808.6
d2drx-rel11,die_area_um2,73946.3
d2drx-rel11,excepted_endpoints,80
d2drx-rel11,exceptions,10
d2drx-rel11,hold_slack_ns,0.008327
d2drx-rel11,max_delays_ns,10.8889
d2drx-rel11,period_ns,0.888889
d2drx-rel11,power_mw,154.083
d2drx-rel11,setup_slack_ns,0.009022
d2drx-rel11,synth_cells,20753
d2drx-rel11,timed_endpoints,30364
d2drx-rel11,wire_length_um,221565
d2drx-rel12,bench_cycles,16244
d2drx-rel12,bench_stream_end_ns,14439.6
d2drx-rel12,bench_stream_gbps,1024
d2drx-rel12,bench_stream_start_ns,6439.56
d2drx-rel12,cell_area_um2,4095.07
d2drx-rel12,core_area_um2,73808.6
d2drx-rel12,die_area_um2,73946.3
d2drx-rel12,excepted_endpoints,80
d2drx-rel12,exceptions,10
d2drx-rel12,hold_slack_ns,0.008484
d2drx-rel12,max_delays_ns,10.8889
d2drx-rel12,period_ns,0.888889
d2drx-rel12,power_mw,154.094
d2drx-rel12,setup_slack_ns,0.009022
d2drx-rel12,synth_cells,20753
d2drx-rel12,timed_endpoints,30364
d2drx-rel12,wire_length_um,221565
d2drx_chan,bench_cycles,16244
d2drx_chan,bench_stream_end_ns,14439.6
d2drx_chan,bench_stream_gbps,1024
d2drx_chan,bench_stream_start_ns,6439.56
d2drx_chan,cell_area_um2,7596.18
d2drx_chan,core_area_um2,12427.8
d2drx_chan,die_area_um2,12931.8
d2drx_chan,excepted_endpoints,1116
d2drx_chan,exceptions,16
d2drx_chan,hold_slack_ns,0.005474
d2drx_chan,max_delays_ns,11.8889
d2drx_chan,period_ns,0.888889
d2drx_chan,power_mw,31.16
d2drx_chan,setup_slack_ns,0.053407
d2drx_chan,synth_cells,49696
d2drx_chan,timed_endpoints,34274
d2drx_chan,wire_length_um,213793
d2drx_chan-rel12,bench_cycles,16244
d2drx_chan-rel12,bench_stream_end_ns,14439.6
d2drx_chan-rel12,bench_stream_gbps,1024
d2drx_chan-rel12,bench_stream_start_ns,6439.56
d2drx_chan-rel12,cell_area_um2,7598.8
d2drx_chan-rel12,core_area_um2,12427.8
d2drx_chan-rel12,die_area_um2,12931.8
d2drx_chan-rel12,excepted_endpoints,1116
d2drx_chan-rel12,exceptions,16
d2drx_chan-rel12,hold_slack_ns,0.005486
d2drx_chan-rel12,max_delays_ns,11.8889
d2drx_chan-rel12,period_ns,0.888889
d2drx_chan-rel12,power_mw,31.1629
d2drx_chan-rel12,setup_slack_ns,0.05319
d2drx_chan-rel12,synth_cells,50662
d2drx_chan-rel12,timed_endpoints,34274
d2drx_chan-rel12,wire_length_um,214228
