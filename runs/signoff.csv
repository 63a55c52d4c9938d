name,figure,value
sge_lane,bench_first_beat_latency_cycles,16
sge_lane,bench_in_beats_per_kcycle,1000
sge_lane,bench_out_beats_per_kcycle,1000
sge_lane,cell_area_um2,5489.6
sge_lane,core_area_um2,13168.2
sge_lane,die_area_um2,13642.2
sge_lane,excepted_endpoints,0
sge_lane,exceptions,3
sge_lane,hold_slack_ns,0.008283
sge_lane,period_ns,0.943
sge_lane,power_mw,35.9046
sge_lane,setup_slack_ns,0.047235
sge_lane,synth_cells,29786
sge_lane,timed_endpoints,32178
sge_lane,wire_length_um,248715
sge_lane_coalesce,bench_first_beat_latency_cycles,16
sge_lane_coalesce,bench_in_beats_per_kcycle,1000
sge_lane_coalesce,bench_out_beats_per_kcycle,1000
sge_lane_coalesce,cell_area_um2,5581.34
sge_lane_coalesce,core_area_um2,13168.2
sge_lane_coalesce,die_area_um2,13642.2
sge_lane_coalesce,excepted_endpoints,0
sge_lane_coalesce,exceptions,3
sge_lane_coalesce,hold_slack_ns,0.009698
sge_lane_coalesce,period_ns,0.943
sge_lane_coalesce,power_mw,36.0293
sge_lane_coalesce,setup_slack_ns,0.02388
sge_lane_coalesce,synth_cells,30378
sge_lane_coalesce,timed_endpoints,32570
sge_lane_coalesce,wire_length_um,255478
sge_lane_coalesce_saturate,bench_first_beat_latency_cycles,16
sge_lane_coalesce_saturate,bench_in_beats_per_kcycle,1000
sge_lane_coalesce_saturate,bench_out_beats_per_kcycle,1000
sge_lane_coalesce_saturate,cell_area_um2,5581.34
sge_lane_coalesce_saturate,core_area_um2,13168.2
sge_lane_coalesce_saturate,die_area_um2,13642.2
sge_lane_coalesce_saturate,excepted_endpoints,0
sge_lane_coalesce_saturate,exceptions,3
sge_lane_coalesce_saturate,hold_slack_ns,0.009698
sge_lane_coalesce_saturate,period_ns,0.943
sge_lane_coalesce_saturate,power_mw,36.0304
sge_lane_coalesce_saturate,setup_slack_ns,0.02388
sge_lane_coalesce_saturate,synth_cells,30461
sge_lane_coalesce_saturate,timed_endpoints,32570
sge_lane_coalesce_saturate,wire_length_um,255900
sge_lane_saturate,bench_first_beat_latency_cycles,16
sge_lane_saturate,bench_in_beats_per_kcycle,1000
sge_lane_saturate,bench_out_beats_per_kcycle,1000
sge_lane_saturate,cell_area_um2,5489.6
sge_lane_saturate,core_area_um2,13168.2
sge_lane_saturate,die_area_um2,13642.2
sge_lane_saturate,excepted_endpoints,0
sge_lane_saturate,exceptions,3
sge_lane_saturate,hold_slack_ns,0.007641
sge_lane_saturate,period_ns,0.943
sge_lane_saturate,power_mw,35.9055
sge_lane_saturate,setup_slack_ns,0.048102
sge_lane_saturate,synth_cells,29845
sge_lane_saturate,timed_endpoints,32178
sge_lane_saturate,wire_length_um,249120
sge_top,bench_first_beat_latency_cycles,16
sge_top,bench_in_beats_per_kcycle,1000
sge_top,bench_out_beats_per_kcycle,1000
sge_top,cell_area_um2,5661.28
sge_top,core_area_um2,112484
sge_top,die_area_um2,113915
sge_top,excepted_endpoints,1586
sge_top,exceptions,19
sge_top,hold_slack_ns,0.010039
sge_top,max_delays_ns,10.943
sge_top,period_ns,0.943
sge_top,power_mw,231.96
sge_top,setup_slack_ns,0.019469
sge_top,synth_cells,24623
sge_top,timed_endpoints,31154
sge_top,wire_length_um,634976
sge_top_coalesce,bench_first_beat_latency_cycles,16
sge_top_coalesce,bench_in_beats_per_kcycle,1000
sge_top_coalesce,bench_out_beats_per_kcycle,1000
sge_top_coalesce,cell_area_um2,5840.44
sge_top_coalesce,core_area_um2,112484
sge_top_coalesce,die_area_um2,113915
sge_top_coalesce,excepted_endpoints,1592
sge_top_coalesce,exceptions,19
sge_top_coalesce,hold_slack_ns,0.006765
sge_top_coalesce,max_delays_ns,10.943
sge_top_coalesce,period_ns,0.943
sge_top_coalesce,power_mw,230.623
sge_top_coalesce,setup_slack_ns,0.044938
sge_top_coalesce,synth_cells,24613
sge_top_coalesce,timed_endpoints,31157
sge_top_coalesce,wire_length_um,645347
sge_top_coalesce_saturate,bench_first_beat_latency_cycles,16
sge_top_coalesce_saturate,bench_in_beats_per_kcycle,1000
sge_top_coalesce_saturate,bench_out_beats_per_kcycle,1000
sge_top_coalesce_saturate,cell_area_um2,5949.11
sge_top_coalesce_saturate,core_area_um2,112484
sge_top_coalesce_saturate,die_area_um2,113915
sge_top_coalesce_saturate,excepted_endpoints,1920
sge_top_coalesce_saturate,exceptions,19
sge_top_coalesce_saturate,hold_slack_ns,0.009834
sge_top_coalesce_saturate,max_delays_ns,10.943
sge_top_coalesce_saturate,period_ns,0.943
sge_top_coalesce_saturate,power_mw,230.798
sge_top_coalesce_saturate,setup_slack_ns,0.021824
sge_top_coalesce_saturate,synth_cells,25680
sge_top_coalesce_saturate,timed_endpoints,31857
sge_top_coalesce_saturate,wire_length_um,638724
sge_top_saturate,bench_first_beat_latency_cycles,16
sge_top_saturate,bench_in_beats_per_kcycle,1000
sge_top_saturate,bench_out_beats_per_kcycle,1000
sge_top_saturate,cell_area_um2,5853.36
sge_top_saturate,core_area_um2,112484
sge_top_saturate,die_area_um2,113915
sge_top_saturate,excepted_endpoints,1926
sge_top_saturate,exceptions,19
sge_top_saturate,hold_slack_ns,0.011181
sge_top_saturate,max_delays_ns,10.943
sge_top_saturate,period_ns,0.943
sge_top_saturate,power_mw,232.424
sge_top_saturate,setup_slack_ns,0.028779
sge_top_saturate,synth_cells,25714
sge_top_saturate,timed_endpoints,31860
sge_top_saturate,wire_length_um,656779
