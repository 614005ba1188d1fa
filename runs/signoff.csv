name,figure,value
fpr_engine,bench_band_cycles,4032
fpr_engine,bench_latency_cycles,76
fpr_engine,bench_power_end_ns,1.6478e+06
fpr_engine,bench_power_start_ns,1.00199e+06
fpr_engine,cell_area_um2,734631
fpr_engine,core_area_um2,2.83505e+06
fpr_engine,die_area_um2,2.91066e+06
fpr_engine,excepted_endpoints,10140
fpr_engine,exceptions,16
fpr_engine,hold_slack_ns,0.019482
fpr_engine,max_delays_ns,30
fpr_engine,period_ns,10
fpr_engine,power_mw,15.4181
fpr_engine,setup_slack_ns,0.406383
fpr_engine,synth_cells,29588
fpr_engine,timed_endpoints,34197
fpr_engine,wire_length_um,2.32239e+06
fpr_engine_holdoff,bench_band_cycles,4032
fpr_engine_holdoff,bench_latency_cycles,76
fpr_engine_holdoff,bench_power_end_ns,1.88618e+06
fpr_engine_holdoff,bench_power_start_ns,1.24037e+06
fpr_engine_holdoff,cell_area_um2,741055
fpr_engine_holdoff,core_area_um2,2.83505e+06
fpr_engine_holdoff,die_area_um2,2.91066e+06
fpr_engine_holdoff,excepted_endpoints,7598
fpr_engine_holdoff,exceptions,16
fpr_engine_holdoff,hold_slack_ns,0.06077
fpr_engine_holdoff,max_delays_ns,30
fpr_engine_holdoff,period_ns,10
fpr_engine_holdoff,power_mw,13.8027
fpr_engine_holdoff,setup_slack_ns,0.476113
fpr_engine_holdoff,synth_cells,29481
fpr_engine_holdoff,timed_endpoints,31758
fpr_engine_holdoff,wire_length_um,2.33489e+06
fpr_engine_park_clip,bench_band_cycles,4032
fpr_engine_park_clip,bench_latency_cycles,76
fpr_engine_park_clip,bench_power_end_ns,1.88618e+06
fpr_engine_park_clip,bench_power_start_ns,1.24037e+06
fpr_engine_park_clip,cell_area_um2,768997
fpr_engine_park_clip,core_area_um2,2.83505e+06
fpr_engine_park_clip,die_area_um2,2.91066e+06
fpr_engine_park_clip,excepted_endpoints,7602
fpr_engine_park_clip,exceptions,16
fpr_engine_park_clip,hold_slack_ns,0.057574
fpr_engine_park_clip,max_delays_ns,30
fpr_engine_park_clip,period_ns,10
fpr_engine_park_clip,power_mw,13.8193
fpr_engine_park_clip,setup_slack_ns,0.468211
fpr_engine_park_clip,synth_cells,29751
fpr_engine_park_clip,timed_endpoints,31764
fpr_engine_park_clip,wire_length_um,2.36882e+06
fpr_engine_spares,bench_band_cycles,4032
fpr_engine_spares,bench_latency_cycles,76
fpr_engine_spares,bench_power_end_ns,1.6478e+06
fpr_engine_spares,bench_power_start_ns,1.00199e+06
fpr_engine_spares,cell_area_um2,762293
fpr_engine_spares,core_area_um2,2.83505e+06
fpr_engine_spares,die_area_um2,2.91066e+06
fpr_engine_spares,excepted_endpoints,10140
fpr_engine_spares,exceptions,16
fpr_engine_spares,hold_slack_ns,0.019197
fpr_engine_spares,max_delays_ns,30
fpr_engine_spares,period_ns,10
fpr_engine_spares,power_mw,15.425
fpr_engine_spares,setup_slack_ns,0.401949
fpr_engine_spares,synth_cells,29588
fpr_engine_spares,timed_endpoints,34197
fpr_engine_spares,wire_length_um,2.34827e+06
