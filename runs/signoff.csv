name,figure,value
sge_lane,bench_first_beat_latency_cycles,16
sge_lane,bench_in_beats_per_kcycle,1000
sge_lane,bench_out_beats_per_kcycle,1000
sge_lane,cell_area_um2,5632.15
sge_lane,core_area_um2,13364.1
sge_lane,die_area_um2,13842.8
sge_lane,excepted_endpoints,0
sge_lane,exceptions,3
sge_lane,hold_slack_ns,0.008856
sge_lane,period_ns,0.943
sge_lane,power_mw,35.9767
sge_lane,setup_slack_ns,0.02579
sge_lane,synth_cells,29786
sge_lane,timed_endpoints,32178
sge_lane,wire_length_um,249628
