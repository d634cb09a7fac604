name,figure,value
hirson_lsi,bench_lane_gbps_min,12
hirson_lsi,bench_skew_pair_worst_chars,0.053
hirson_lsi,cell_area_um2,6484.06
hirson_lsi,core_area_um2,206997
hirson_lsi,die_area_um2,209126
hirson_lsi,excepted_endpoints,1006
hirson_lsi,exceptions,22
hirson_lsi,hold_slack_ns,0.006816
hirson_lsi,max_delays_ns,12.5556
hirson_lsi,multicycles,-1
hirson_lsi,period_ns,0.8889
hirson_lsi,power_mw,169.081
hirson_lsi,setup_slack_ns,0.006083
hirson_lsi,synth_cells,32368
hirson_lsi,timed_endpoints,47675
hirson_lsi,wire_length_um,974965
hirson_lsi_1_3,bench_lane_gbps_min,12
hirson_lsi_1_3,bench_skew_pair_worst_chars,0.053
hirson_lsi_1_3,cell_area_um2,6875.18
hirson_lsi_1_3,core_area_um2,206997
hirson_lsi_1_3,die_area_um2,209126
hirson_lsi_1_3,excepted_endpoints,1006
hirson_lsi_1_3,exceptions,22
hirson_lsi_1_3,hold_slack_ns,0.006816
hirson_lsi_1_3,max_delays_ns,12.5556
hirson_lsi_1_3,multicycles,-1
hirson_lsi_1_3,period_ns,0.8889
hirson_lsi_1_3,power_mw,170.418
hirson_lsi_1_3,setup_slack_ns,0.006083
hirson_lsi_1_3,synth_cells,33639
hirson_lsi_1_3,timed_endpoints,49243
hirson_lsi_1_3,wire_length_um,1.12018e+06
hirson_lsi_eco,bench_lane_gbps_min,12
hirson_lsi_eco,bench_skew_pair_worst_chars,0.053
hirson_lsi_eco,cell_area_um2,6825.29
hirson_lsi_eco,core_area_um2,206997
hirson_lsi_eco,die_area_um2,209126
hirson_lsi_eco,excepted_endpoints,1006
hirson_lsi_eco,exceptions,22
hirson_lsi_eco,hold_slack_ns,0.006816
hirson_lsi_eco,max_delays_ns,12.5556
hirson_lsi_eco,multicycles,-1
hirson_lsi_eco,period_ns,0.8889
hirson_lsi_eco,power_mw,170.212
hirson_lsi_eco,setup_slack_ns,0.006083
hirson_lsi_eco,synth_cells,33811
hirson_lsi_eco,timed_endpoints,49227
hirson_lsi_eco,wire_length_um,1.11575e+06
hirson_lsi_spare,bench_lane_gbps_min,12
hirson_lsi_spare,bench_skew_pair_worst_chars,0.085
hirson_lsi_spare,cell_area_um2,7430.17
hirson_lsi_spare,core_area_um2,212336
hirson_lsi_spare,die_area_um2,214499
hirson_lsi_spare,excepted_endpoints,1006
hirson_lsi_spare,exceptions,22
hirson_lsi_spare,hold_slack_ns,0.006353
hirson_lsi_spare,max_delays_ns,12.5556
hirson_lsi_spare,multicycles,-1
hirson_lsi_spare,period_ns,0.8889
hirson_lsi_spare,power_mw,171.123
hirson_lsi_spare,setup_slack_ns,0.00578
hirson_lsi_spare,synth_cells,37741
hirson_lsi_spare,timed_endpoints,51807
hirson_lsi_spare,wire_length_um,1.02063e+06
lsi_lane,bench_lane_gbps_min,12
lsi_lane,bench_skew_pair_worst_chars,0.053
lsi_lane,cell_area_um2,2943.7
lsi_lane,core_area_um2,5106.03
lsi_lane,die_area_um2,5419.56
lsi_lane,excepted_endpoints,1893
lsi_lane,exceptions,14
lsi_lane,hold_slack_ns,0.007742
lsi_lane,max_delays_ns,12.7556
lsi_lane,multicycles,-1
lsi_lane,period_ns,0.8889
lsi_lane,power_mw,9.57648
lsi_lane,setup_slack_ns,0.012857
lsi_lane,synth_cells,17488
lsi_lane,timed_endpoints,22949
lsi_lane,wire_length_um,83892.3
lsi_lane_spare,bench_lane_gbps_min,12
lsi_lane_spare,bench_skew_pair_worst_chars,0.085
lsi_lane_spare,cell_area_um2,3066.52
lsi_lane_spare,core_area_um2,5347.94
lsi_lane_spare,die_area_um2,5668.7
lsi_lane_spare,excepted_endpoints,1893
lsi_lane_spare,exceptions,14
lsi_lane_spare,hold_slack_ns,0.005606
lsi_lane_spare,max_delays_ns,12.7556
lsi_lane_spare,multicycles,-1
lsi_lane_spare,period_ns,0.8889
lsi_lane_spare,power_mw,9.75307
lsi_lane_spare,setup_slack_ns,0.012424
lsi_lane_spare,synth_cells,18316
lsi_lane_spare,timed_endpoints,23479
lsi_lane_spare,wire_length_um,86589.3
