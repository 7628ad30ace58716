name,figure,value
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
