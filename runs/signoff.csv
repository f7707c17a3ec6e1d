name,figure,value
sge,bench_block_interval_cycles,437.8
sge,bench_idle_end_ns,10254
sge,bench_idle_start_ns,7526.97
sge,bench_load_end_ns,6272.55
sge,bench_load_start_ns,1898.45
sge,cell_area_um2,13802.7
sge,core_area_um2,41632.8
sge,die_area_um2,42537.2
sge,excepted_endpoints,408
sge,exceptions,14
sge,hold_slack_ns,0.00455
sge,max_delays_ns,0.8
sge,period_ns,0.909
sge,power_mw,86.6992
sge,setup_slack_ns,0.064288
sge,synth_cells,61313
sge,timed_endpoints,98040
sge,wire_length_um,605759
sge-eco1,bench_block_interval_cycles,437.8
sge-eco1,bench_idle_end_ns,10254
sge-eco1,bench_idle_start_ns,7526.97
sge-eco1,bench_load_end_ns,6272.55
sge-eco1,bench_load_start_ns,1898.45
sge-eco1,cell_area_um2,13802.8
sge-eco1,core_area_um2,41632.8
sge-eco1,die_area_um2,42537.2
sge-eco1,excepted_endpoints,408
sge-eco1,exceptions,14
sge-eco1,hold_slack_ns,0.00455
sge-eco1,max_delays_ns,0.8
sge-eco1,period_ns,0.909
sge-eco1,power_mw,86.6992
sge-eco1,setup_slack_ns,0.064288
sge-eco1,synth_cells,61335
sge-eco1,timed_endpoints,98040
sge-eco1,wire_length_um,605760
sge-eco2,bench_block_interval_cycles,437.8
sge-eco2,bench_idle_end_ns,10256.7
sge-eco2,bench_idle_start_ns,7529.7
sge-eco2,bench_load_end_ns,6275.28
sge-eco2,bench_load_start_ns,1901.17
sge-eco2,cell_area_um2,13803.6
sge-eco2,core_area_um2,41632.8
sge-eco2,die_area_um2,42537.2
sge-eco2,excepted_endpoints,412
sge-eco2,exceptions,14
sge-eco2,hold_slack_ns,0.00455
sge-eco2,max_delays_ns,0.8
sge-eco2,period_ns,0.909
sge-eco2,power_mw,86.7053
sge-eco2,setup_slack_ns,0.064288
sge-eco2,synth_cells,61529
sge-eco2,timed_endpoints,98052
sge-eco2,wire_length_um,605912
sge_compact,bench_block_interval_cycles,437.8
sge_compact,bench_idle_end_ns,10256.7
sge_compact,bench_idle_start_ns,7529.7
sge_compact,bench_load_end_ns,6275.28
sge_compact,bench_load_start_ns,1901.17
sge_compact,cell_area_um2,13833.4
sge_compact,core_area_um2,34292.2
sge_compact,die_area_um2,35113.3
sge_compact,excepted_endpoints,412
sge_compact,exceptions,14
sge_compact,hold_slack_ns,0.005508
sge_compact,max_delays_ns,0.8
sge_compact,period_ns,0.909
sge_compact,power_mw,86.5761
sge_compact,setup_slack_ns,0.084434
sge_compact,synth_cells,61529
sge_compact,timed_endpoints,98052
sge_compact,wire_length_um,635045
sge_compact-eco3,bench_block_interval_cycles,437.8
sge_compact-eco3,bench_idle_end_ns,10256.7
sge_compact-eco3,bench_idle_start_ns,7529.7
sge_compact-eco3,bench_load_end_ns,6275.28
sge_compact-eco3,bench_load_start_ns,1901.17
sge_compact-eco3,cell_area_um2,14031.4
sge_compact-eco3,core_area_um2,34292.2
sge_compact-eco3,die_area_um2,35113.3
sge_compact-eco3,excepted_endpoints,412
sge_compact-eco3,exceptions,14
sge_compact-eco3,hold_slack_ns,0.005508
sge_compact-eco3,max_delays_ns,0.8
sge_compact-eco3,nets_rerouted_beyond_ties,0
sge_compact-eco3,period_ns,0.909
sge_compact-eco3,power_mw,86.5792
sge_compact-eco3,setup_slack_ns,0.084418
sge_compact-eco3,synth_cells,61529
sge_compact-eco3,timed_endpoints,98052
sge_compact-eco3,wire_length_um,636762
sge_compact-eco4,bench_block_interval_cycles,437.8
sge_compact-eco4,bench_idle_end_ns,10256.7
sge_compact-eco4,bench_idle_start_ns,7529.7
sge_compact-eco4,bench_load_end_ns,6275.28
sge_compact-eco4,bench_load_start_ns,1901.17
sge_compact-eco4,cell_area_um2,14031.4
sge_compact-eco4,core_area_um2,34292.2
sge_compact-eco4,die_area_um2,35113.3
sge_compact-eco4,excepted_endpoints,412
sge_compact-eco4,exceptions,14
sge_compact-eco4,hold_slack_ns,0.005508
sge_compact-eco4,max_delays_ns,0.8
sge_compact-eco4,period_ns,0.909
sge_compact-eco4,power_mw,86.5816
sge_compact-eco4,setup_slack_ns,0.084418
sge_compact-eco4,synth_cells,61502
sge_compact-eco4,timed_endpoints,98056
sge_compact-eco4,wire_length_um,636961
sge_ddr5_8000,bench_block_interval_cycles,403.9
sge_ddr5_8000,bench_idle_end_ns,8575.6
sge_ddr5_8000,bench_idle_start_ns,6175.6
sge_ddr5_8000,bench_load_end_ns,5129.2
sge_ddr5_8000,bench_load_start_ns,1574
sge_ddr5_8000,cell_area_um2,13844.4
sge_ddr5_8000,core_area_um2,41632.8
sge_ddr5_8000,die_area_um2,42537.2
sge_ddr5_8000,excepted_endpoints,408
sge_ddr5_8000,exceptions,14
sge_ddr5_8000,hold_slack_ns,0.006387
sge_ddr5_8000,max_delays_ns,0.704
sge_ddr5_8000,period_ns,0.8
sge_ddr5_8000,power_mw,99.8642
sge_ddr5_8000,setup_slack_ns,0.061854
sge_ddr5_8000,synth_cells,61335
sge_ddr5_8000,timed_endpoints,98040
sge_ddr5_8000,wire_length_um,625717
sge_ddr5_8000-eco2,bench_block_interval_cycles,403.5
sge_ddr5_8000-eco2,bench_idle_end_ns,8575.6
sge_ddr5_8000-eco2,bench_idle_start_ns,6175.6
sge_ddr5_8000-eco2,bench_load_end_ns,5129.2
sge_ddr5_8000-eco2,bench_load_start_ns,1578
sge_ddr5_8000-eco2,cell_area_um2,13844.9
sge_ddr5_8000-eco2,core_area_um2,41632.8
sge_ddr5_8000-eco2,die_area_um2,42537.2
sge_ddr5_8000-eco2,excepted_endpoints,412
sge_ddr5_8000-eco2,exceptions,14
sge_ddr5_8000-eco2,hold_slack_ns,0.006387
sge_ddr5_8000-eco2,max_delays_ns,0.704
sge_ddr5_8000-eco2,period_ns,0.8
sge_ddr5_8000-eco2,power_mw,99.8727
sge_ddr5_8000-eco2,setup_slack_ns,0.062985
sge_ddr5_8000-eco2,synth_cells,61529
sge_ddr5_8000-eco2,timed_endpoints,98052
sge_ddr5_8000-eco2,wire_length_um,625993
