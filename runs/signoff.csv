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
bungay_ed,cell_area_um2,325061
bungay_ed,core_area_um2,4.8367e+06
bungay_ed,die_area_um2,5.23461e+06
bungay_ed,excepted_endpoints,524
bungay_ed,exceptions,16
bungay_ed,hold_slack_ns,0.088265
bungay_ed,max_delays_ns,8
bungay_ed,period_ns,8.333
bungay_ed,power_mw,61.1514
bungay_ed,setup_slack_ns,0.312001
bungay_ed,synth_cells,10172
bungay_ed,timed_endpoints,26161
bungay_ed,wire_length_um,1.81677e+06
ed_lane,cell_area_um2,278489
ed_lane,core_area_um2,756489
ed_lane,die_area_um2,932246
ed_lane,excepted_endpoints,0
ed_lane,exceptions,5
ed_lane,hold_slack_ns,0.043478
ed_lane,period_ns,8.333
ed_lane,setup_slack_ns,0.934639
ed_lane,synth_cells,13871
ed_lane,timed_endpoints,17068
ed_lane,wire_length_um,967366
