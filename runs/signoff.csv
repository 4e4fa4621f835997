name,figure,value
fie_pipe,bench_cycles_per_particle,16
fie_pipe,bench_lanes,1
fie_pipe,cell_area_um2,6508.03
fie_pipe,core_area_um2,16240.9
fie_pipe,die_area_um2,16797.7
fie_pipe,excepted_endpoints,0
fie_pipe,exceptions,1
fie_pipe,hold_slack_ns,0.011273
fie_pipe,period_ns,0.909
fie_pipe,power_mw,29.4956
fie_pipe,setup_slack_ns,0.022496
fie_pipe,synth_cells,31666
fie_pipe,timed_endpoints,74490
fie_pipe,wire_length_um,205014
starling_fie,bench_cycles_per_particle,16
starling_fie,bench_lanes,1
starling_fie,cell_area_um2,5053.01
starling_fie,core_area_um2,95119.2
starling_fie,cycles_per_particle_two_lanes,8
starling_fie,die_area_um2,97859.1
starling_fie,excepted_endpoints,22188
starling_fie,exceptions,15
starling_fie,hold_slack_ns,0.010166
starling_fie,max_delays_ns,12.909
starling_fie,period_ns,0.909
starling_fie,power_mw,205.606
starling_fie,setup_slack_ns,0.007975
starling_fie,synth_cells,15614
starling_fie,timed_endpoints,58586
starling_fie,wire_length_um,493819
