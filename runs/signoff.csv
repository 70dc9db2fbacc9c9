name,figure,value
belluno_fec,bench_bits_per_cycle,400
belluno_fec,bench_latency_cycles,15
belluno_fec,cell_area_um2,2771.98
belluno_fec,cell_power_mw,11.6734
belluno_fec,core_area_um2,82051.7
belluno_fec,die_area_um2,82051.7
belluno_fec,excepted_endpoints,470
belluno_fec,exceptions,16
belluno_fec,hold_slack_ns,0.013967
belluno_fec,max_delays_ns,14.8556
belluno_fec,period_ns,0.8556
belluno_fec,power_mw,163.938
belluno_fec,setup_slack_ns,0.102991
belluno_fec,synth_cells,12893
belluno_fec,timed_endpoints,9934
belluno_fec,wire_length_um,457641
belluno_fec_deep,bench_bits_per_cycle,400
belluno_fec_deep,bench_latency_cycles,15
belluno_fec_deep,cell_area_um2,2878.09
belluno_fec_deep,cell_power_mw,11.9458
belluno_fec_deep,core_area_um2,86454.1
belluno_fec_deep,die_area_um2,86454.1
belluno_fec_deep,excepted_endpoints,390
belluno_fec_deep,exceptions,16
belluno_fec_deep,hold_slack_ns,0.016717
belluno_fec_deep,max_delays_ns,14.8556
belluno_fec_deep,period_ns,0.8556
belluno_fec_deep,power_mw,164.621
belluno_fec_deep,setup_slack_ns,0.036575
belluno_fec_deep,synth_cells,12877
belluno_fec_deep,timed_endpoints,9868
belluno_fec_deep,wire_length_um,477367
lane_partition,bench_bits_per_cycle,400
lane_partition,bench_latency_cycles,15
lane_partition,cell_area_um2,3169.41
lane_partition,cell_power_mw,16.8303
lane_partition,core_area_um2,8960.05
lane_partition,die_area_um2,8996.18
lane_partition,excepted_endpoints,176
lane_partition,exceptions,12
lane_partition,hold_slack_ns,0.006878
lane_partition,max_delays_ns,10.8556
lane_partition,period_ns,0.8556
lane_partition,power_mw,38.0663
lane_partition,setup_slack_ns,0.028768
lane_partition,synth_cells,21518
lane_partition,timed_endpoints,13910
lane_partition,wire_length_um,172987
lane_partition_deep,bench_bits_per_cycle,400
lane_partition_deep,bench_latency_cycles,15
lane_partition_deep,cell_area_um2,3234.7
lane_partition_deep,cell_power_mw,16.9315
lane_partition_deep,core_area_um2,9429.73
lane_partition_deep,die_area_um2,9465.86
lane_partition_deep,excepted_endpoints,172
lane_partition_deep,exceptions,12
lane_partition_deep,hold_slack_ns,0.00986
lane_partition_deep,max_delays_ns,10.8556
lane_partition_deep,period_ns,0.8556
lane_partition_deep,power_mw,38.1688
lane_partition_deep,setup_slack_ns,0.019928
lane_partition_deep,synth_cells,21469
lane_partition_deep,timed_endpoints,13944
lane_partition_deep,wire_length_um,173264
