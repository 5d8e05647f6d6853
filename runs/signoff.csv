name,figure,value
det_engine,bench_latency_cycles,140
det_engine,bench_pass_cycles,4747
det_engine,cell_area_um2,5455.98
det_engine,core_area_um2,23172.8
det_engine,die_area_um2,23835
det_engine,excepted_endpoints,0
det_engine,exceptions,2
det_engine,hold_slack_ns,0.008121
det_engine,period_ns,1.176
det_engine,power_mw,47.301
det_engine,setup_slack_ns,0.114403
det_engine,synth_cells,32313
det_engine,timed_endpoints,25980
det_engine,wire_length_um,328581
trellis_det,bench_pass_cycles,4767
trellis_det,cell_area_um2,2743.84
trellis_det,core_area_um2,206229
trellis_det,die_area_um2,216182
trellis_det,excepted_endpoints,440
trellis_det,exceptions,18
trellis_det,hold_slack_ns,0.002759
trellis_det,max_delays_ns,1.176
trellis_det,period_ns,1.176
trellis_det,power_mw,382.046
trellis_det,setup_slack_ns,0.053268
trellis_det,synth_cells,8849
trellis_det,timed_endpoints,22714
trellis_det,wire_length_um,402491
