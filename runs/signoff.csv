name,figure,value
rangeley_eia,bench_lane_gbps,49.494
rangeley_eia,bench_latency_cycles,11
rangeley_eia,cell_area_um2,14245.4
rangeley_eia,core_area_um2,35411.9
rangeley_eia,die_area_um2,37100.9
rangeley_eia,excepted_endpoints,596
rangeley_eia,exceptions,44
rangeley_eia,hold_slack_ns,0.006178
rangeley_eia,max_delays_ns,2.48889
rangeley_eia,period_ns,0.888889
rangeley_eia,power_mw,91.4795
rangeley_eia,setup_slack_ns,0.005747
rangeley_eia,synth_cells,87612
rangeley_eia,timed_endpoints,98985
rangeley_eia,wire_length_um,520888
rangeley_eia_eco,bench_lane_gbps,49.494
rangeley_eia_eco,bench_latency_cycles,11
rangeley_eia_eco,cell_area_um2,14248.5
rangeley_eia_eco,core_area_um2,35411.9
rangeley_eia_eco,die_area_um2,37100.9
rangeley_eia_eco,excepted_endpoints,596
rangeley_eia_eco,exceptions,44
rangeley_eia_eco,hold_slack_ns,0.011982
rangeley_eia_eco,max_delays_ns,2.48889
rangeley_eia_eco,period_ns,0.888889
rangeley_eia_eco,power_mw,91.4806
rangeley_eia_eco,setup_slack_ns,0.005677
rangeley_eia_eco,synth_cells,87612
rangeley_eia_eco,timed_endpoints,98985
rangeley_eia_eco,wire_length_um,521084
rangeley_eia_rev1,bench_lane_gbps,49.494
rangeley_eia_rev1,bench_latency_cycles,11
rangeley_eia_rev1,cell_area_um2,14397.7
rangeley_eia_rev1,core_area_um2,35411.9
rangeley_eia_rev1,die_area_um2,37100.9
rangeley_eia_rev1,excepted_endpoints,596
rangeley_eia_rev1,exceptions,44
rangeley_eia_rev1,hold_slack_ns,0.011996
rangeley_eia_rev1,max_delays_ns,2.48889
rangeley_eia_rev1,period_ns,0.888889
rangeley_eia_rev1,power_mw,91.8325
rangeley_eia_rev1,setup_slack_ns,0.008051
rangeley_eia_rev1,synth_cells,87608
rangeley_eia_rev1,timed_endpoints,98985
rangeley_eia_rev1,wire_length_um,522449
rangeley_eia_spares,bench_lane_gbps,49.494
rangeley_eia_spares,bench_latency_cycles,11
rangeley_eia_spares,cell_area_um2,14397.7
rangeley_eia_spares,core_area_um2,35411.9
rangeley_eia_spares,die_area_um2,37100.9
rangeley_eia_spares,excepted_endpoints,596
rangeley_eia_spares,exceptions,44
rangeley_eia_spares,hold_slack_ns,0.011996
rangeley_eia_spares,max_delays_ns,2.48889
rangeley_eia_spares,period_ns,0.888889
rangeley_eia_spares,power_mw,91.8321
rangeley_eia_spares,setup_slack_ns,0.008051
rangeley_eia_spares,synth_cells,87612
rangeley_eia_spares,timed_endpoints,98985
rangeley_eia_spares,wire_length_um,522242
