name,figure,value
vtx_chip,bench_lane_occupancy_pct,100
vtx_chip,bench_pairs_per_us,60.0024
vtx_chip,bench_tracks_per_us,7.5003
vtx_chip,cell_area_um2,901151
vtx_chip,core_area_um2,4.35343e+06
vtx_chip,die_area_um2,8.2209e+06
vtx_chip,excepted_endpoints,1030
vtx_chip,exceptions,18
vtx_chip,hold_slack_ns,0.046538
vtx_chip,max_delays_ns,8.333
vtx_chip,multicycles,3
vtx_chip,period_ns,8.333
vtx_chip,power_mw,65.0252
vtx_chip,setup_slack_ns,0.122518
vtx_chip,synth_cells,39267
vtx_chip,timed_endpoints,81422
vtx_chip,wire_length_um,3.08718e+06
vtx_chip3,bench_lane_occupancy_pct,74.07
vtx_chip3,bench_pairs_per_us,66.6657
vtx_chip3,bench_tracks_per_us,8.3343
vtx_chip3,cell_area_um2,969365
vtx_chip3,core_area_um2,5.10953e+06
vtx_chip3,die_area_um2,9.25788e+06
vtx_chip3,excepted_endpoints,1086
vtx_chip3,exceptions,18
vtx_chip3,hold_slack_ns,0.050978
vtx_chip3,max_delays_ns,8.333
vtx_chip3,multicycles,3
vtx_chip3,period_ns,8.333
vtx_chip3,power_mw,79.1195
vtx_chip3,setup_slack_ns,0.346037
vtx_chip3,synth_cells,40701
vtx_chip3,timed_endpoints,87292
vtx_chip3,wire_length_um,3.56401e+06
vtx_chip_eco1,bench_lane_occupancy_pct,100
vtx_chip_eco1,bench_pairs_per_us,60.0024
vtx_chip_eco1,bench_tracks_per_us,7.5003
vtx_chip_eco1,cell_area_um2,901457
vtx_chip_eco1,core_area_um2,4.35343e+06
vtx_chip_eco1,die_area_um2,8.2209e+06
vtx_chip_eco1,excepted_endpoints,1030
vtx_chip_eco1,exceptions,18
vtx_chip_eco1,hold_slack_ns,0.046496
vtx_chip_eco1,max_delays_ns,8.333
vtx_chip_eco1,multicycles,3
vtx_chip_eco1,period_ns,8.333
vtx_chip_eco1,power_mw,65.0399
vtx_chip_eco1,setup_slack_ns,0.115419
vtx_chip_eco1,synth_cells,39140
vtx_chip_eco1,timed_endpoints,81442
vtx_chip_eco1,wire_length_um,3.09046e+06
vtx_chip_eco2,bench_lane_occupancy_pct,100
vtx_chip_eco2,bench_pairs_per_us,60.0024
vtx_chip_eco2,bench_tracks_per_us,7.5003
vtx_chip_eco2,cell_area_um2,901457
vtx_chip_eco2,core_area_um2,4.35343e+06
vtx_chip_eco2,die_area_um2,8.2209e+06
vtx_chip_eco2,excepted_endpoints,1030
vtx_chip_eco2,exceptions,18
vtx_chip_eco2,hold_slack_ns,0.046536
vtx_chip_eco2,max_delays_ns,8.333
vtx_chip_eco2,multicycles,3
vtx_chip_eco2,period_ns,8.333
vtx_chip_eco2,power_mw,65.0397
vtx_chip_eco2,setup_slack_ns,0.116256
vtx_chip_eco2,synth_cells,39222
vtx_chip_eco2,timed_endpoints,81442
vtx_chip_eco2,wire_length_um,3.09053e+06
vtx_lane,bench_lane_occupancy_pct,100
vtx_lane,bench_pairs_per_us,60.0024
vtx_lane,bench_tracks_per_us,7.5003
vtx_lane,cell_area_um2,212261
vtx_lane,core_area_um2,396726
vtx_lane,die_area_um2,417368
vtx_lane,excepted_endpoints,0
vtx_lane,exceptions,0
vtx_lane,hold_slack_ns,0.056195
vtx_lane,period_ns,8.333
vtx_lane,power_mw,12.0529
vtx_lane,setup_slack_ns,0.357667
vtx_lane,synth_cells,13049
vtx_lane,timed_endpoints,12440
vtx_lane,wire_length_um,845146
