name,figure,value
dpd_lane,bench_dac_codes_per_cycle,25
dpd_lane,cell_area_um2,4137.63
dpd_lane,core_area_um2,8678.95
dpd_lane,die_area_um2,9059.66
dpd_lane,excepted_endpoints,1040
dpd_lane,exceptions,19
dpd_lane,hold_slack_ns,0.00278
dpd_lane,max_delays_ns,0.941176
dpd_lane,period_ns,0.941176
dpd_lane,power_mw,15.6879
dpd_lane,setup_slack_ns,0.018515
dpd_lane,synth_cells,36849
dpd_lane,timed_endpoints,15918
dpd_lane,wire_length_um,199443
dpd_lane_1125,bench_dac_codes_per_cycle,25
dpd_lane_1125,cell_area_um2,4149.31
dpd_lane_1125,core_area_um2,8678.95
dpd_lane_1125,die_area_um2,9059.66
dpd_lane_1125,excepted_endpoints,1040
dpd_lane_1125,exceptions,19
dpd_lane_1125,hold_slack_ns,0.003113
dpd_lane_1125,max_delays_ns,0.888889
dpd_lane_1125,period_ns,0.888889
dpd_lane_1125,setup_slack_ns,0.016465
dpd_lane_1125,synth_cells,36849
dpd_lane_1125,timed_endpoints,15918
dpd_lane_1125,wire_length_um,200858
kauai_dpd,bench_dac_codes_per_cycle,100
kauai_dpd,bench_window_from_ns,71509.6
kauai_dpd,bench_window_to_ns,73817.5
kauai_dpd,cell_area_um2,882.192
kauai_dpd,core_area_um2,52207.6
kauai_dpd,die_area_um2,53190.2
kauai_dpd,excepted_endpoints,473
kauai_dpd,exceptions,30
kauai_dpd,hold_slack_ns,0.005153
kauai_dpd,max_delays_ns,13.2941
kauai_dpd,period_ns,0.941176
kauai_dpd,power_mw,85.6901
kauai_dpd,setup_slack_ns,0.083907
kauai_dpd,synth_cells,5278
kauai_dpd,timed_endpoints,8215
kauai_dpd,wire_length_um,130066
kauai_dpd_1125,bench_dac_codes_per_cycle,100
kauai_dpd_1125,bench_window_from_ns,71312.6
kauai_dpd_1125,bench_window_to_ns,73493.1
kauai_dpd_1125,cell_area_um2,896.597
kauai_dpd_1125,core_area_um2,52207.6
kauai_dpd_1125,die_area_um2,53190.2
kauai_dpd_1125,excepted_endpoints,475
kauai_dpd_1125,exceptions,30
kauai_dpd_1125,hold_slack_ns,0.005036
kauai_dpd_1125,max_delays_ns,13.1111
kauai_dpd_1125,period_ns,0.888889
kauai_dpd_1125,power_mw,23.5955
kauai_dpd_1125,setup_slack_ns,0.010177
kauai_dpd_1125,synth_cells,5329
kauai_dpd_1125,timed_endpoints,8245
kauai_dpd_1125,wire_length_um,135297
kauai_dpd_eco,bench_dac_codes_per_cycle,100
kauai_dpd_eco,bench_window_from_ns,71509.6
kauai_dpd_eco,bench_window_to_ns,73817.5
kauai_dpd_eco,cell_area_um2,917.432
kauai_dpd_eco,core_area_um2,52207.6
kauai_dpd_eco,die_area_um2,53190.2
kauai_dpd_eco,excepted_endpoints,475
kauai_dpd_eco,exceptions,30
kauai_dpd_eco,hold_slack_ns,0.005322
kauai_dpd_eco,max_delays_ns,13.2941
kauai_dpd_eco,period_ns,0.941176
kauai_dpd_eco,power_mw,85.7203
kauai_dpd_eco,setup_slack_ns,0.032721
kauai_dpd_eco,synth_cells,5329
kauai_dpd_eco,timed_endpoints,8245
kauai_dpd_eco,wire_length_um,136071
