name,figure,value
bungay_ed,bench_compared_bits_per_cycle,256
bungay_ed,bench_cycles,17689
bungay_ed,bench_full_sweep_cycles,4096
bungay_ed,bench_hunt_slip_interval_cycles,528
bungay_ed,bench_power_from_ns,64878
bungay_ed,bench_power_to_ns,139874
bungay_ed,bench_reads_per_word_1000,0.9583
bungay_ed,bench_reads_per_word_1024,0.9375
bungay_ed,bench_reads_per_word_2047,0.9688
bungay_ed,bench_reads_per_word_512,0.875
bungay_ed,bench_reads_per_word_513,0.9964
bungay_ed,bench_reads_per_word_577,1
bungay_ed,bench_reads_per_word_65535,0.9991
bungay_ed,bench_reads_per_word_65536,0.9987
bungay_ed,cell_area_um2,334657
bungay_ed,core_area_um2,4.77975e+06
bungay_ed,die_area_um2,5.18603e+06
bungay_ed,excepted_endpoints,524
bungay_ed,exceptions,16
bungay_ed,hold_slack_ns,0.050745
bungay_ed,max_delays_ns,8
bungay_ed,period_ns,8.333
bungay_ed,power_mw,62.1061
bungay_ed,setup_slack_ns,0.890291
bungay_ed,synth_cells,10205
bungay_ed,timed_endpoints,26161
bungay_ed,wire_length_um,2.0413e+06
bungay_ed_133,bench_compared_bits_per_cycle,256
bungay_ed_133,bench_cycles,18864
bungay_ed_133,bench_full_sweep_cycles,4096
bungay_ed_133,bench_hunt_slip_interval_cycles,528
bungay_ed_133,bench_power_from_ns,66538
bungay_ed_133,bench_power_to_ns,134029
bungay_ed_133,bench_reads_per_word_1000,0.9618
bungay_ed_133,bench_reads_per_word_1024,0.9375
bungay_ed_133,bench_reads_per_word_2047,0.9688
bungay_ed_133,bench_reads_per_word_512,0.875
bungay_ed_133,bench_reads_per_word_513,1
bungay_ed_133,bench_reads_per_word_577,1
bungay_ed_133,bench_reads_per_word_65535,0.9991
bungay_ed_133,bench_reads_per_word_65536,0.9987
bungay_ed_133,cell_area_um2,334657
bungay_ed_133,core_area_um2,4.77975e+06
bungay_ed_133,die_area_um2,5.18603e+06
bungay_ed_133,excepted_endpoints,524
bungay_ed_133,exceptions,16
bungay_ed_133,hold_slack_ns,0.050745
bungay_ed_133,max_delays_ns,7
bungay_ed_133,period_ns,7.5
bungay_ed_133,power_mw,68.9802
bungay_ed_133,setup_slack_ns,0.082291
bungay_ed_133,synth_cells,10205
bungay_ed_133,timed_endpoints,26161
bungay_ed_133,wire_length_um,2.0413e+06
bungay_ed_133_eco,bench_compared_bits_per_cycle,256
bungay_ed_133_eco,bench_cycles,18864
bungay_ed_133_eco,bench_full_sweep_cycles,4096
bungay_ed_133_eco,bench_hunt_slip_interval_cycles,528
bungay_ed_133_eco,bench_power_from_ns,66538
bungay_ed_133_eco,bench_power_to_ns,134029
bungay_ed_133_eco,bench_reads_per_word_1000,0.9618
bungay_ed_133_eco,bench_reads_per_word_1024,0.9375
bungay_ed_133_eco,bench_reads_per_word_2047,0.9688
bungay_ed_133_eco,bench_reads_per_word_512,0.875
bungay_ed_133_eco,bench_reads_per_word_513,1
bungay_ed_133_eco,bench_reads_per_word_577,1
bungay_ed_133_eco,bench_reads_per_word_65535,0.9991
bungay_ed_133_eco,bench_reads_per_word_65536,0.9987
bungay_ed_133_eco,cell_area_um2,334657
bungay_ed_133_eco,core_area_um2,4.77975e+06
bungay_ed_133_eco,die_area_um2,5.18603e+06
bungay_ed_133_eco,excepted_endpoints,524
bungay_ed_133_eco,exceptions,16
bungay_ed_133_eco,hold_slack_ns,0.050745
bungay_ed_133_eco,max_delays_ns,7
bungay_ed_133_eco,period_ns,7.5
bungay_ed_133_eco,power_mw,68.9819
bungay_ed_133_eco,setup_slack_ns,0.082291
bungay_ed_133_eco,synth_cells,10205
bungay_ed_133_eco,timed_endpoints,26161
bungay_ed_133_eco,wire_length_um,2.0413e+06
bungay_ed_eco,bench_compared_bits_per_cycle,256
bungay_ed_eco,bench_cycles,17689
bungay_ed_eco,bench_full_sweep_cycles,4096
bungay_ed_eco,bench_hunt_slip_interval_cycles,528
bungay_ed_eco,bench_power_from_ns,64878
bungay_ed_eco,bench_power_to_ns,139874
bungay_ed_eco,bench_reads_per_word_1000,0.9583
bungay_ed_eco,bench_reads_per_word_1024,0.9375
bungay_ed_eco,bench_reads_per_word_2047,0.9688
bungay_ed_eco,bench_reads_per_word_512,0.875
bungay_ed_eco,bench_reads_per_word_513,0.9964
bungay_ed_eco,bench_reads_per_word_577,1
bungay_ed_eco,bench_reads_per_word_65535,0.9991
bungay_ed_eco,bench_reads_per_word_65536,0.9987
bungay_ed_eco,cell_area_um2,334657
bungay_ed_eco,core_area_um2,4.77975e+06
bungay_ed_eco,die_area_um2,5.18603e+06
bungay_ed_eco,excepted_endpoints,524
bungay_ed_eco,exceptions,16
bungay_ed_eco,hold_slack_ns,0.050745
bungay_ed_eco,max_delays_ns,8
bungay_ed_eco,period_ns,8.333
bungay_ed_eco,power_mw,62.1077
bungay_ed_eco,setup_slack_ns,0.890291
bungay_ed_eco,synth_cells,10205
bungay_ed_eco,timed_endpoints,26161
bungay_ed_eco,wire_length_um,2.0413e+06
ed_lane,bench_compared_bits_per_cycle,256
ed_lane,bench_cycles,17689
ed_lane,bench_full_sweep_cycles,4096
ed_lane,bench_hunt_slip_interval_cycles,528
ed_lane,bench_power_from_ns,64878
ed_lane,bench_power_to_ns,139874
ed_lane,bench_reads_per_word_1000,0.9583
ed_lane,bench_reads_per_word_1024,0.9375
ed_lane,bench_reads_per_word_2047,0.9688
ed_lane,bench_reads_per_word_512,0.875
ed_lane,bench_reads_per_word_513,0.9964
ed_lane,bench_reads_per_word_577,1
ed_lane,bench_reads_per_word_65535,0.9991
ed_lane,bench_reads_per_word_65536,0.9987
ed_lane,cell_area_um2,283867
ed_lane,core_area_um2,736010
ed_lane,die_area_um2,921800
ed_lane,excepted_endpoints,0
ed_lane,exceptions,5
ed_lane,hold_slack_ns,0.110376
ed_lane,period_ns,8.333
ed_lane,power_mw,14.3861
ed_lane,setup_slack_ns,0.965467
ed_lane,synth_cells,13930
ed_lane,timed_endpoints,17233
ed_lane,wire_length_um,975815
ed_lane_133,bench_compared_bits_per_cycle,256
ed_lane_133,bench_cycles,18864
ed_lane_133,bench_full_sweep_cycles,4096
ed_lane_133,bench_hunt_slip_interval_cycles,528
ed_lane_133,bench_power_from_ns,66538
ed_lane_133,bench_power_to_ns,134029
ed_lane_133,bench_reads_per_word_1000,0.9618
ed_lane_133,bench_reads_per_word_1024,0.9375
ed_lane_133,bench_reads_per_word_2047,0.9688
ed_lane_133,bench_reads_per_word_512,0.875
ed_lane_133,bench_reads_per_word_513,1
ed_lane_133,bench_reads_per_word_577,1
ed_lane_133,bench_reads_per_word_65535,0.9991
ed_lane_133,bench_reads_per_word_65536,0.9987
ed_lane_133,cell_area_um2,283867
ed_lane_133,core_area_um2,736010
ed_lane_133,die_area_um2,921800
ed_lane_133,excepted_endpoints,0
ed_lane_133,exceptions,5
ed_lane_133,hold_slack_ns,0.110376
ed_lane_133,period_ns,7.5
ed_lane_133,power_mw,15.9839
ed_lane_133,setup_slack_ns,0.157467
ed_lane_133,synth_cells,13930
ed_lane_133,timed_endpoints,17233
ed_lane_133,wire_length_um,975815
ed_lane_133_eco,bench_compared_bits_per_cycle,256
ed_lane_133_eco,bench_cycles,18864
ed_lane_133_eco,bench_full_sweep_cycles,4096
ed_lane_133_eco,bench_hunt_slip_interval_cycles,528
ed_lane_133_eco,bench_power_from_ns,66538
ed_lane_133_eco,bench_power_to_ns,134029
ed_lane_133_eco,bench_reads_per_word_1000,0.9618
ed_lane_133_eco,bench_reads_per_word_1024,0.9375
ed_lane_133_eco,bench_reads_per_word_2047,0.9688
ed_lane_133_eco,bench_reads_per_word_512,0.875
ed_lane_133_eco,bench_reads_per_word_513,1
ed_lane_133_eco,bench_reads_per_word_577,1
ed_lane_133_eco,bench_reads_per_word_65535,0.9991
ed_lane_133_eco,bench_reads_per_word_65536,0.9987
ed_lane_133_eco,cell_area_um2,283867
ed_lane_133_eco,core_area_um2,736010
ed_lane_133_eco,die_area_um2,921800
ed_lane_133_eco,excepted_endpoints,0
ed_lane_133_eco,exceptions,5
ed_lane_133_eco,hold_slack_ns,0.110335
ed_lane_133_eco,period_ns,7.5
ed_lane_133_eco,power_mw,15.9843
ed_lane_133_eco,setup_slack_ns,0.157533
ed_lane_133_eco,synth_cells,14033
ed_lane_133_eco,timed_endpoints,17260
ed_lane_133_eco,wire_length_um,979653
ed_lane_eco,bench_compared_bits_per_cycle,256
ed_lane_eco,bench_cycles,17689
ed_lane_eco,bench_full_sweep_cycles,4096
ed_lane_eco,bench_hunt_slip_interval_cycles,528
ed_lane_eco,bench_power_from_ns,64878
ed_lane_eco,bench_power_to_ns,139874
ed_lane_eco,bench_reads_per_word_1000,0.9583
ed_lane_eco,bench_reads_per_word_1024,0.9375
ed_lane_eco,bench_reads_per_word_2047,0.9688
ed_lane_eco,bench_reads_per_word_512,0.875
ed_lane_eco,bench_reads_per_word_513,0.9964
ed_lane_eco,bench_reads_per_word_577,1
ed_lane_eco,bench_reads_per_word_65535,0.9991
ed_lane_eco,bench_reads_per_word_65536,0.9987
ed_lane_eco,cell_area_um2,283867
ed_lane_eco,core_area_um2,736010
ed_lane_eco,die_area_um2,921800
ed_lane_eco,excepted_endpoints,0
ed_lane_eco,exceptions,5
ed_lane_eco,hold_slack_ns,0.110335
ed_lane_eco,period_ns,8.333
ed_lane_eco,power_mw,14.3865
ed_lane_eco,setup_slack_ns,0.965533
ed_lane_eco,synth_cells,14033
ed_lane_eco,timed_endpoints,17260
ed_lane_eco,wire_length_um,979653
