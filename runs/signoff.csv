name,figure,value
belluno_fec,bench_bits_per_cycle,400
belluno_fec,bench_latency_cycles,15
belluno_fec,cell_area_um2,2728.08
belluno_fec,cell_power_mw,11.4709
belluno_fec,core_area_um2,82051.7
belluno_fec,die_area_um2,82051.7
belluno_fec,excepted_endpoints,386
belluno_fec,exceptions,16
belluno_fec,hold_slack_ns,0.017762
belluno_fec,max_delays_ns,14.8556
belluno_fec,period_ns,0.8556
belluno_fec,power_mw,151.511
belluno_fec,setup_slack_ns,0.045609
belluno_fec,synth_cells,11979
belluno_fec,timed_endpoints,9840
belluno_fec,wire_length_um,457215
lane_partition,bench_bits_per_cycle,400
lane_partition,bench_latency_cycles,15
lane_partition,cell_area_um2,3170.28
lane_partition,cell_power_mw,16.9599
lane_partition,core_area_um2,8960.05
lane_partition,die_area_um2,8996.18
lane_partition,excepted_endpoints,172
lane_partition,exceptions,12
lane_partition,hold_slack_ns,0.009668
lane_partition,max_delays_ns,10.8556
lane_partition,period_ns,0.8556
lane_partition,power_mw,35.0101
lane_partition,setup_slack_ns,0.02374
lane_partition,synth_cells,20775
lane_partition,timed_endpoints,13896
lane_partition,wire_length_um,160836
