name,figure,value
belluno_fec,bench_bits_per_cycle,400
belluno_fec,bench_latency_cycles,15
belluno_fec,cell_area_um2,2625.83
belluno_fec,core_area_um2,82051.7
belluno_fec,die_area_um2,82051.7
belluno_fec,excepted_endpoints,382
belluno_fec,exceptions,16
belluno_fec,hold_slack_ns,0.017649
belluno_fec,max_delays_ns,14.941
belluno_fec,period_ns,0.941
belluno_fec,power_mw,180.247
belluno_fec,setup_slack_ns,0.037356
belluno_fec,synth_cells,11952
belluno_fec,timed_endpoints,9828
belluno_fec,wire_length_um,463622
belluno_fec_poison_all,bench_bits_per_cycle,400
belluno_fec_poison_all,bench_latency_cycles,15
belluno_fec_poison_all,cell_area_um2,2625.83
belluno_fec_poison_all,core_area_um2,82051.7
belluno_fec_poison_all,die_area_um2,82051.7
belluno_fec_poison_all,excepted_endpoints,386
belluno_fec_poison_all,exceptions,16
belluno_fec_poison_all,hold_slack_ns,0.017529
belluno_fec_poison_all,max_delays_ns,14.941
belluno_fec_poison_all,period_ns,0.941
belluno_fec_poison_all,power_mw,180.253
belluno_fec_poison_all,setup_slack_ns,0.037365
belluno_fec_poison_all,synth_cells,11971
belluno_fec_poison_all,timed_endpoints,9840
belluno_fec_poison_all,wire_length_um,465206
lane_partition,bench_bits_per_cycle,400
lane_partition,bench_latency_cycles,15
lane_partition,cell_area_um2,3187.14
lane_partition,core_area_um2,8960.05
lane_partition,die_area_um2,8996.18
lane_partition,excepted_endpoints,172
lane_partition,exceptions,12
lane_partition,hold_slack_ns,0.016453
lane_partition,max_delays_ns,10.941
lane_partition,period_ns,0.941
lane_partition,power_mw,42.5402
lane_partition,setup_slack_ns,0.013367
lane_partition,synth_cells,20230
lane_partition,timed_endpoints,13544
lane_partition,wire_length_um,162264
