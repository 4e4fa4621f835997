name,figure,value
fie_pipe,bench_cycles_per_particle,16
fie_pipe,bench_lanes,1
fie_pipe,cell_area_um2,6614.39
fie_pipe,core_area_um2,13915.3
fie_pipe,die_area_um2,16794.5
fie_pipe,excepted_endpoints,0
fie_pipe,exceptions,2
fie_pipe,hold_slack_ns,0.008351
fie_pipe,period_ns,0.909
fie_pipe,power_mw,34.8153
fie_pipe,setup_slack_ns,0.018157
fie_pipe,synth_cells,31403
fie_pipe,timed_endpoints,59468
fie_pipe,wire_length_um,207288
