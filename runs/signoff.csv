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
bungay_ed,cell_area_um2,333802
bungay_ed,core_area_um2,4.77975e+06
bungay_ed,die_area_um2,5.18603e+06
bungay_ed,excepted_endpoints,528
bungay_ed,exceptions,16
bungay_ed,hold_slack_ns,0.052485
bungay_ed,max_delays_ns,8
bungay_ed,period_ns,8.333
bungay_ed,power_mw,59.7548
bungay_ed,setup_slack_ns,0.314872
bungay_ed,synth_cells,10158
bungay_ed,timed_endpoints,26163
bungay_ed,wire_length_um,2.00292e+06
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
bungay_ed_eco,cell_area_um2,333802
bungay_ed_eco,core_area_um2,4.77975e+06
bungay_ed_eco,die_area_um2,5.18603e+06
bungay_ed_eco,excepted_endpoints,528
bungay_ed_eco,exceptions,16
bungay_ed_eco,hold_slack_ns,0.052485
bungay_ed_eco,max_delays_ns,8
bungay_ed_eco,period_ns,8.333
bungay_ed_eco,power_mw,59.832
bungay_ed_eco,setup_slack_ns,0.314872
bungay_ed_eco,synth_cells,10158
bungay_ed_eco,timed_endpoints,26163
bungay_ed_eco,wire_length_um,2.00292e+06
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
ed_lane,cell_area_um2,280076
ed_lane,core_area_um2,736010
ed_lane,die_area_um2,921800
ed_lane,excepted_endpoints,0
ed_lane,exceptions,5
ed_lane,hold_slack_ns,0.111369
ed_lane,period_ns,8.333
ed_lane,power_mw,13.9103
ed_lane,setup_slack_ns,0.807232
ed_lane,synth_cells,13879
ed_lane,timed_endpoints,17077
ed_lane,wire_length_um,987803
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
ed_lane_eco,cell_area_um2,282362
ed_lane_eco,core_area_um2,736010
ed_lane_eco,die_area_um2,921800
ed_lane_eco,excepted_endpoints,0
ed_lane_eco,exceptions,5
ed_lane_eco,hold_slack_ns,0.110939
ed_lane_eco,period_ns,8.333
ed_lane_eco,power_mw,13.9296
ed_lane_eco,setup_slack_ns,0.800326
ed_lane_eco,synth_cells,14013
ed_lane_eco,timed_endpoints,17233
ed_lane_eco,wire_length_um,1.00553e+06
