name,figure,value
stereo_engine,bench_cycles,15466
stereo_engine,bench_latency_cycles,32
stereo_engine,bench_mpx_per_s,530.2
stereo_engine,cell_area_um2,5206.53
stereo_engine,core_area_um2,225081
stereo_engine,die_area_um2,225887
stereo_engine,excepted_endpoints,2710
stereo_engine,exceptions,19
stereo_engine,hold_slack_ns,0.006112
stereo_engine,max_delays_ns,14.715
stereo_engine,period_ns,0.943
stereo_engine,power_mw,338.668
stereo_engine,setup_slack_ns,0.006473
stereo_engine,synth_cells,28656
stereo_engine,timed_endpoints,19956
stereo_engine,wire_length_um,388995
stereo_engine-revb,bench_cycles,15466
stereo_engine-revb,bench_latency_cycles,32
stereo_engine-revb,bench_mpx_per_s,530.2
stereo_engine-revb,cell_area_um2,5182.42
stereo_engine-revb,core_area_um2,211575
stereo_engine-revb,die_area_um2,212334
stereo_engine-revb,excepted_endpoints,2702
stereo_engine-revb,exceptions,19
stereo_engine-revb,hold_slack_ns,0.002696
stereo_engine-revb,max_delays_ns,14.715
stereo_engine-revb,period_ns,0.943
stereo_engine-revb,power_mw,338.698
stereo_engine-revb,setup_slack_ns,0.00559
stereo_engine-revb,synth_cells,28656
stereo_engine-revb,timed_endpoints,19954
stereo_engine-revb,wire_length_um,393122
stereo_slice,bench_cycles,15466
stereo_slice,bench_latency_cycles,32
stereo_slice,bench_mpx_per_s,530.2
stereo_slice,cell_area_um2,6234.28
stereo_slice,core_area_um2,20150.1
stereo_slice,die_area_um2,20231.6
stereo_slice,excepted_endpoints,0
stereo_slice,exceptions,2
stereo_slice,hold_slack_ns,0.006501
stereo_slice,period_ns,0.943
stereo_slice,power_mw,40.8429
stereo_slice,setup_slack_ns,0.003133
stereo_slice,synth_cells,38946
stereo_slice,timed_endpoints,22848
stereo_slice,wire_length_um,227858
