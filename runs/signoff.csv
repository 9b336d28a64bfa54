name,figure,value
dedup_engine,bench_bytes_per_core_cycle,0.915
dedup_engine,bench_bytes_per_cycle,29.308
dedup_engine,bench_cycles,28683
dedup_engine,bench_steady_end_ns,16062
dedup_engine,bench_steady_start_ns,2352
dedup_engine,cell_area_um2,17738.8
dedup_engine,core_area_um2,50079.4
dedup_engine,die_area_um2,50629.1
dedup_engine,excepted_endpoints,688
dedup_engine,exceptions,14
dedup_engine,hold_slack_ns,0.008078
dedup_engine,max_delays_ns,10.6779
dedup_engine,period_ns,0.6779
dedup_engine,power_mw,216.857
dedup_engine,setup_slack_ns,0.008804
dedup_engine,synth_cells,89191
dedup_engine,timed_endpoints,88546
dedup_engine,wire_length_um,873112
dedup_engine-eco,bench_bytes_per_core_cycle,0.915
dedup_engine-eco,bench_bytes_per_cycle,29.308
dedup_engine-eco,bench_cycles,28683
dedup_engine-eco,bench_normal_spread_ratio,0.452
dedup_engine-eco,bench_steady_end_ns,16062
dedup_engine-eco,bench_steady_start_ns,2352
dedup_engine-eco,cell_area_um2,18045.2
dedup_engine-eco,core_area_um2,50079.4
dedup_engine-eco,die_area_um2,50629.1
dedup_engine-eco,excepted_endpoints,852
dedup_engine-eco,exceptions,14
dedup_engine-eco,hold_slack_ns,0.011285
dedup_engine-eco,max_delays_ns,10.6779
dedup_engine-eco,period_ns,0.6779
dedup_engine-eco,power_mw,218.369
dedup_engine-eco,setup_slack_ns,0.016814
dedup_engine-eco,synth_cells,92623
dedup_engine-eco,timed_endpoints,89626
dedup_engine-eco,wire_length_um,901990
dedup_engine-metal,bench_bytes_per_core_cycle,0.915
dedup_engine-metal,bench_bytes_per_cycle,29.308
dedup_engine-metal,bench_cycles,28683
dedup_engine-metal,bench_normal_spread_ratio,0.512
dedup_engine-metal,bench_steady_end_ns,16062
dedup_engine-metal,bench_steady_start_ns,2352
dedup_engine-metal,cell_area_um2,18058.1
dedup_engine-metal,core_area_um2,50079.4
dedup_engine-metal,die_area_um2,50629.1
dedup_engine-metal,excepted_endpoints,860
dedup_engine-metal,exceptions,14
dedup_engine-metal,hold_slack_ns,0.011285
dedup_engine-metal,max_delays_ns,10.6779
dedup_engine-metal,period_ns,0.6779
dedup_engine-metal,power_mw,218.373
dedup_engine-metal,setup_slack_ns,0.016835
dedup_engine-metal,synth_cells,91632
dedup_engine-metal,timed_endpoints,89644
dedup_engine-metal,wire_length_um,902985
dedup_top,bench_bytes_per_core_cycle,0.915
dedup_top,bench_bytes_per_cycle,29.308
dedup_top,bench_cycles,28683
dedup_top,bench_steady_end_ns,16062
dedup_top,bench_steady_start_ns,2352
dedup_top,cell_area_um2,10887.4
dedup_top,core_area_um2,239164
dedup_top,die_area_um2,239164
dedup_top,excepted_endpoints,422
dedup_top,exceptions,18
dedup_top,hold_slack_ns,0.006939
dedup_top,max_delays_ns,17.0337
dedup_top,period_ns,0.6779
dedup_top,power_mw,920.953
dedup_top,setup_slack_ns,0.017161
dedup_top,synth_cells,51283
dedup_top,timed_endpoints,61546
dedup_top,wire_length_um,767835
dedup_top-eco,bench_bytes_per_core_cycle,0.915
dedup_top-eco,bench_bytes_per_cycle,29.308
dedup_top-eco,bench_cycles,28683
dedup_top-eco,bench_normal_spread_ratio,0.452
dedup_top-eco,bench_steady_end_ns,16062
dedup_top-eco,bench_steady_start_ns,2352
dedup_top-eco,cell_area_um2,10887.4
dedup_top-eco,core_area_um2,239164
dedup_top-eco,die_area_um2,239164
dedup_top-eco,excepted_endpoints,422
dedup_top-eco,exceptions,18
dedup_top-eco,hold_slack_ns,0.006939
dedup_top-eco,max_delays_ns,17.0337
dedup_top-eco,period_ns,0.6779
dedup_top-eco,power_mw,923.289
dedup_top-eco,setup_slack_ns,0.017161
dedup_top-eco,synth_cells,51283
dedup_top-eco,timed_endpoints,61546
dedup_top-eco,wire_length_um,767835
dedup_top-metal,bench_bytes_per_core_cycle,0.915
dedup_top-metal,bench_bytes_per_cycle,29.308
dedup_top-metal,bench_cycles,28683
dedup_top-metal,bench_normal_spread_ratio,0.512
dedup_top-metal,bench_steady_end_ns,16062
dedup_top-metal,bench_steady_start_ns,2352
dedup_top-metal,cell_area_um2,10989
dedup_top-metal,core_area_um2,239164
dedup_top-metal,die_area_um2,239164
dedup_top-metal,excepted_endpoints,422
dedup_top-metal,exceptions,18
dedup_top-metal,hold_slack_ns,0.006939
dedup_top-metal,max_delays_ns,17.0337
dedup_top-metal,period_ns,0.6779
dedup_top-metal,power_mw,927.014
dedup_top-metal,setup_slack_ns,0.017161
dedup_top-metal,synth_cells,51283
dedup_top-metal,timed_endpoints,61546
dedup_top-metal,wire_length_um,767835
