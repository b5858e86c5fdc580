name,figure,value
vtx_chip,bench_lane_occupancy_pct,100
vtx_chip,bench_pairs_per_us,60.0024
vtx_chip,bench_tracks_per_us,7.5003
vtx_chip,cell_area_um2,979642
vtx_chip,core_area_um2,4.35343e+06
vtx_chip,die_area_um2,8.2209e+06
vtx_chip,excepted_endpoints,1178
vtx_chip,exceptions,18
vtx_chip,hold_slack_ns,0.045481
vtx_chip,max_delays_ns,8.333
vtx_chip,multicycles,3
vtx_chip,period_ns,8.333
vtx_chip,power_mw,111.871
vtx_chip,setup_slack_ns,0.180768
vtx_chip,synth_cells,56936
vtx_chip,timed_endpoints,77130
vtx_chip,wire_length_um,3.46256e+06
vtx_lane,bench_lane_occupancy_pct,100
vtx_lane,bench_pairs_per_us,60.0024
vtx_lane,bench_tracks_per_us,7.5003
vtx_lane,cell_area_um2,224363
vtx_lane,core_area_um2,396726
vtx_lane,die_area_um2,417368
vtx_lane,excepted_endpoints,0
vtx_lane,exceptions,0
vtx_lane,hold_slack_ns,0.147373
vtx_lane,period_ns,8.333
vtx_lane,power_mw,16.3645
vtx_lane,setup_slack_ns,0.036657
vtx_lane,synth_cells,14949
vtx_lane,timed_endpoints,11780
vtx_lane,wire_length_um,903128
