name,figure,value
det_engine,bench_latency_cycles,140
det_engine,bench_pass_cycles,4747
det_engine,cell_area_um2,5360.61
det_engine,core_area_um2,23172.8
det_engine,die_area_um2,23835
det_engine,excepted_endpoints,0
det_engine,exceptions,2
det_engine,hold_slack_ns,0.010113
det_engine,period_ns,1.176
det_engine,power_mw,47.2855
det_engine,setup_slack_ns,0.145847
det_engine,synth_cells,32313
det_engine,timed_endpoints,25980
det_engine,wire_length_um,324556
det_engine_eco,bench_latency_cycles,140
det_engine_eco,bench_pass_cycles,4747
det_engine_eco,cell_area_um2,6243.87
det_engine_eco,core_area_um2,23172.8
det_engine_eco,die_area_um2,23835
det_engine_eco,excepted_endpoints,0
det_engine_eco,exceptions,2
det_engine_eco,hold_slack_ns,0.010258
det_engine_eco,period_ns,1.176
det_engine_eco,power_mw,49.0471
det_engine_eco,setup_slack_ns,0.024974
det_engine_eco,synth_cells,32313
det_engine_eco,timed_endpoints,25980
det_engine_eco,wire_length_um,350235
trellis_det,bench_pass_cycles,4767
trellis_det,cell_area_um2,2433.66
trellis_det,core_area_um2,206229
trellis_det,die_area_um2,216182
trellis_det,excepted_endpoints,440
trellis_det,exceptions,18
trellis_det,hold_slack_ns,0.01274
trellis_det,max_delays_ns,1.176
trellis_det,period_ns,1.176
trellis_det,power_mw,381.789
trellis_det,setup_slack_ns,0.143586
trellis_det,synth_cells,8852
trellis_det,timed_endpoints,22714
trellis_det,wire_length_um,402512
trellis_det_eco,bench_pass_cycles,4767
trellis_det_eco,cell_area_um2,2516.01
trellis_det_eco,core_area_um2,206229
trellis_det_eco,die_area_um2,216182
trellis_det_eco,excepted_endpoints,440
trellis_det_eco,exceptions,18
trellis_det_eco,hold_slack_ns,0.013236
trellis_det_eco,max_delays_ns,1.176
trellis_det_eco,period_ns,1.176
trellis_det_eco,power_mw,396.001
trellis_det_eco,setup_slack_ns,0.131028
trellis_det_eco,synth_cells,8852
trellis_det_eco,timed_endpoints,22714
trellis_det_eco,wire_length_um,403406
