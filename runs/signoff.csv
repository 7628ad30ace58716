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
bungay_ed,cell_area_um2,335865
bungay_ed,core_area_um2,4.77975e+06
bungay_ed,die_area_um2,5.18603e+06
bungay_ed,excepted_endpoints,528
bungay_ed,exceptions,16
bungay_ed,hold_slack_ns,0.090164
bungay_ed,max_delays_ns,8
bungay_ed,period_ns,8.333
bungay_ed,power_mw,60.7504
bungay_ed,setup_slack_ns,0.919411
bungay_ed,synth_cells,9695
bungay_ed,timed_endpoints,26200
bungay_ed,wire_length_um,1.92086e+06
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
bungay_ed_133,cell_area_um2,335865
bungay_ed_133,core_area_um2,4.77975e+06
bungay_ed_133,die_area_um2,5.18603e+06
bungay_ed_133,excepted_endpoints,528
bungay_ed_133,exceptions,16
bungay_ed_133,hold_slack_ns,0.090164
bungay_ed_133,max_delays_ns,7
bungay_ed_133,period_ns,7.5
bungay_ed_133,power_mw,67.4735
bungay_ed_133,setup_slack_ns,0.111412
bungay_ed_133,synth_cells,9695
bungay_ed_133,timed_endpoints,26200
bungay_ed_133,wire_length_um,1.92086e+06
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
ed_lane,cell_area_um2,282778
ed_lane,core_area_um2,736010
ed_lane,die_area_um2,921800
ed_lane,excepted_endpoints,0
ed_lane,exceptions,5
ed_lane,hold_slack_ns,0.100407
ed_lane,period_ns,8.333
ed_lane,power_mw,14.2059
ed_lane,setup_slack_ns,0.9836
ed_lane,synth_cells,13921
ed_lane,timed_endpoints,17251
ed_lane,wire_length_um,971884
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
ed_lane_133,cell_area_um2,282778
ed_lane_133,core_area_um2,736010
ed_lane_133,die_area_um2,921800
ed_lane_133,excepted_endpoints,0
ed_lane_133,exceptions,5
ed_lane_133,hold_slack_ns,0.100407
ed_lane_133,period_ns,7.5
ed_lane_133,power_mw,15.7838
ed_lane_133,setup_slack_ns,0.1756
ed_lane_133,synth_cells,13921
ed_lane_133,timed_endpoints,17251
ed_lane_133,wire_length_um,971884
