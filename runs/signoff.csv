name,figure,value
belluno_fec,bench_bits_per_cycle,400
belluno_fec,bench_latency_cycles,15
belluno_fec,cell_area_um2,2751.14
belluno_fec,cell_power_mw,10.4541
belluno_fec,core_area_um2,82051.7
belluno_fec,die_area_um2,82051.7
belluno_fec,excepted_endpoints,386
belluno_fec,exceptions,16
belluno_fec,hold_slack_ns,0.017588
belluno_fec,max_delays_ns,14.941
belluno_fec,period_ns,0.941
belluno_fec,power_mw,141.106
belluno_fec,setup_slack_ns,0.046883
belluno_fec,synth_cells,11971
belluno_fec,timed_endpoints,9840
belluno_fec,wire_length_um,462090
lane_partition,bench_bits_per_cycle,400
lane_partition,bench_latency_cycles,15
lane_partition,cell_area_um2,3216.89
lane_partition,cell_power_mw,15.4731
lane_partition,core_area_um2,8960.05
lane_partition,die_area_um2,8996.18
lane_partition,excepted_endpoints,172
lane_partition,exceptions,12
lane_partition,hold_slack_ns,0.009574
lane_partition,max_delays_ns,10.941
lane_partition,period_ns,0.941
lane_partition,power_mw,32.6629
lane_partition,setup_slack_ns,0.030933
lane_partition,synth_cells,20350
lane_partition,timed_endpoints,13880
lane_partition,wire_length_um,159279
