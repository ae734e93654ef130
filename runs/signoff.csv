name,figure,value
slic,bench_cycles,6919
slic,bench_tone_latency_cycles,12
slic,bench_tones_per_cycle,2
slic,cell_area_um2,6480.72
slic,core_area_um2,25716.8
slic,die_area_um2,27209.8
slic,excepted_endpoints,916
slic,exceptions,8
slic,hold_slack_ns,0.012951
slic,max_delays_ns,1
slic,period_ns,1
slic,power_mw,71.5928
slic,setup_slack_ns,0.079401
slic,synth_cells,32881
slic,timed_endpoints,32924
slic,wire_length_um,280421
slic_1200mhz,bench_cycles,7050
slic_1200mhz,bench_tone_latency_cycles,12
slic_1200mhz,bench_tones_per_cycle,2
slic_1200mhz,cell_area_um2,6724.51
slic_1200mhz,core_area_um2,25716.8
slic_1200mhz,die_area_um2,27209.8
slic_1200mhz,excepted_endpoints,924
slic_1200mhz,exceptions,8
slic_1200mhz,hold_slack_ns,0.013499
slic_1200mhz,max_delays_ns,0.833
slic_1200mhz,period_ns,0.833
slic_1200mhz,power_mw,86.4192
slic_1200mhz,setup_slack_ns,0.033
slic_1200mhz,synth_cells,34280
slic_1200mhz,timed_endpoints,32952
slic_1200mhz,wire_length_um,292402
slic_1_1,bench_cycles,6919
slic_1_1,bench_tone_latency_cycles,12
slic_1_1,bench_tones_per_cycle,2
slic_1_1,cell_area_um2,6548.99
slic_1_1,core_area_um2,25716.8
slic_1_1,die_area_um2,27209.8
slic_1_1,excepted_endpoints,920
slic_1_1,exceptions,8
slic_1_1,hold_slack_ns,0.01339
slic_1_1,max_delays_ns,1
slic_1_1,period_ns,1
slic_1_1,power_mw,71.6686
slic_1_1,setup_slack_ns,0.0794
slic_1_1,synth_cells,32969
slic_1_1,timed_endpoints,32940
slic_1_1,wire_length_um,283063
slic_1_2,bench_cycles,6919
slic_1_2,bench_tone_latency_cycles,12
slic_1_2,bench_tones_per_cycle,2
slic_1_2,cell_area_um2,6548.99
slic_1_2,core_area_um2,25716.8
slic_1_2,die_area_um2,27209.8
slic_1_2,excepted_endpoints,924
slic_1_2,exceptions,8
slic_1_2,hold_slack_ns,0.012255
slic_1_2,max_delays_ns,1
slic_1_2,period_ns,1
slic_1_2,power_mw,71.6703
slic_1_2,setup_slack_ns,0.079401
slic_1_2,synth_cells,33155
slic_1_2,timed_endpoints,32952
slic_1_2,wire_length_um,283491
slic_1_3,bench_cycles,6919
slic_1_3,bench_tone_latency_cycles,12
slic_1_3,bench_tones_per_cycle,2
slic_1_3,cell_area_um2,6578.61
slic_1_3,core_area_um2,25716.8
slic_1_3,die_area_um2,27209.8
slic_1_3,excepted_endpoints,924
slic_1_3,exceptions,8
slic_1_3,hold_slack_ns,0.01382
slic_1_3,max_delays_ns,1
slic_1_3,period_ns,1
slic_1_3,power_mw,57.8539
slic_1_3,setup_slack_ns,0.080697
slic_1_3,synth_cells,33113
slic_1_3,timed_endpoints,32966
slic_1_3,wire_length_um,287993
slic_3_1,bench_cycles,6919
slic_3_1,bench_tone_latency_cycles,12
slic_3_1,bench_tones_per_cycle,2
slic_3_1,cell_area_um2,6282.07
slic_3_1,core_area_um2,21721.3
slic_3_1,die_area_um2,23095.3
slic_3_1,excepted_endpoints,924
slic_3_1,exceptions,8
slic_3_1,hold_slack_ns,0.012929
slic_3_1,max_delays_ns,1
slic_3_1,period_ns,1
slic_3_1,power_mw,57.3641
slic_3_1,setup_slack_ns,0.082044
slic_3_1,synth_cells,33113
slic_3_1,timed_endpoints,32966
slic_3_1,wire_length_um,276112
slic_3_2,bench_cycles,6859
slic_3_2,bench_tone_latency_cycles,12
slic_3_2,bench_tones_per_cycle,2
slic_3_2,cell_area_um2,6280.5
slic_3_2,core_area_um2,21721.3
slic_3_2,die_area_um2,23095.3
slic_3_2,excepted_endpoints,924
slic_3_2,exceptions,8
slic_3_2,hold_slack_ns,0.013007
slic_3_2,max_delays_ns,1
slic_3_2,period_ns,1
slic_3_2,power_mw,57.5045
slic_3_2,setup_slack_ns,0.083734
slic_3_2,synth_cells,33159
slic_3_2,timed_endpoints,33006
slic_3_2,wire_length_um,273772
slic_3_3,bench_cycles,6859
slic_3_3,bench_tone_latency_cycles,12
slic_3_3,bench_tones_per_cycle,2
slic_3_3,cell_area_um2,6238.56
slic_3_3,core_area_um2,21721.3
slic_3_3,die_area_um2,23095.3
slic_3_3,excepted_endpoints,924
slic_3_3,exceptions,8
slic_3_3,hold_slack_ns,0.013275
slic_3_3,max_delays_ns,1
slic_3_3,period_ns,1
slic_3_3,power_mw,57.385
slic_3_3,setup_slack_ns,0.07872
slic_3_3,synth_cells,33334
slic_3_3,timed_endpoints,33042
slic_3_3,wire_length_um,279061
slic_3_4,bench_cycles,6859
slic_3_4,bench_tone_latency_cycles,12
slic_3_4,bench_tones_per_cycle,2
slic_3_4,cell_area_um2,6265.45
slic_3_4,core_area_um2,21721.3
slic_3_4,die_area_um2,23095.3
slic_3_4,excepted_endpoints,928
slic_3_4,exceptions,8
slic_3_4,hold_slack_ns,0.012944
slic_3_4,max_delays_ns,1
slic_3_4,period_ns,1
slic_3_4,power_mw,57.4336
slic_3_4,setup_slack_ns,0.078205
slic_3_4,synth_cells,33615
slic_3_4,timed_endpoints,33078
slic_3_4,wire_length_um,276685
slic_3_5,bench_cycles,6859
slic_3_5,bench_tone_latency_cycles,12
slic_3_5,bench_tones_per_cycle,2
slic_3_5,cell_area_um2,6331.2
slic_3_5,core_area_um2,21721.3
slic_3_5,die_area_um2,23095.3
slic_3_5,excepted_endpoints,928
slic_3_5,exceptions,8
slic_3_5,hold_slack_ns,0.013275
slic_3_5,max_delays_ns,1
slic_3_5,period_ns,1
slic_3_5,power_mw,57.4336
slic_3_5,setup_slack_ns,0.083901
slic_3_5,synth_cells,33673
slic_3_5,timed_endpoints,33110
slic_3_5,wire_length_um,264875
slic_compact,bench_cycles,6919
slic_compact,bench_tone_latency_cycles,12
slic_compact,bench_tones_per_cycle,2
slic_compact,cell_area_um2,6539.61
slic_compact,core_area_um2,21721.3
slic_compact,die_area_um2,23095.3
slic_compact,excepted_endpoints,924
slic_compact,exceptions,8
slic_compact,hold_slack_ns,0.013186
slic_compact,max_delays_ns,1
slic_compact,period_ns,1
slic_compact,power_mw,57.8611
slic_compact,setup_slack_ns,0.075362
slic_compact,synth_cells,33113
slic_compact,timed_endpoints,32966
slic_compact,wire_length_um,275812
