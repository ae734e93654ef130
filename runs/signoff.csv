name,figure,value
slic,bench_cycles,6919
slic,bench_tone_latency_cycles,12
slic,bench_tones_per_cycle,2
slic,cell_area_um2,6548.99
slic,core_area_um2,25716.8
slic,die_area_um2,27209.8
slic,excepted_endpoints,920
slic,exceptions,8
slic,hold_slack_ns,0.01339
slic,max_delays_ns,1
slic,period_ns,1
slic,power_mw,71.6686
slic,setup_slack_ns,0.0794
slic,synth_cells,32969
slic,timed_endpoints,32940
slic,wire_length_um,283063
