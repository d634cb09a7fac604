name,figure,value
lsi_lane,cell_area_um2,3095.79
lsi_lane,core_area_um2,5076.17
lsi_lane,die_area_um2,5388.77
lsi_lane,excepted_endpoints,1884
lsi_lane,exceptions,13
lsi_lane,hold_slack_ns,0.009045
lsi_lane,max_delays_ns,12.5556
lsi_lane,multicycles,-1
lsi_lane,period_ns,0.8889
lsi_lane,setup_slack_ns,0.012995
lsi_lane,synth_cells,18128
lsi_lane,timed_endpoints,21647
lsi_lane,wire_length_um,84325.4
