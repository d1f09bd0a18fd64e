name,figure,value
adelboden_fec,bench_codeword_cycles,264
adelboden_fec,bench_rx_latency_cycles,70
adelboden_fec,cell_area_um2,8370.55
adelboden_fec,core_area_um2,20393.3
adelboden_fec,die_area_um2,21053.5
adelboden_fec,excepted_endpoints,8056
adelboden_fec,exceptions,7
adelboden_fec,hold_slack_ns,0.011102
adelboden_fec,max_delays_ns,1.822
adelboden_fec,period_ns,0.822
adelboden_fec,power_mw,43.1153
adelboden_fec,rx_latency_spread_cycles,0
adelboden_fec,setup_slack_ns,0.032161
adelboden_fec,synth_cells,50456
adelboden_fec,timed_endpoints,47545
adelboden_fec,wire_length_um,280713
adelboden_fec3,bench_codeword_cycles,264
adelboden_fec3,bench_rx_latency_cycles,86
adelboden_fec3,cell_area_um2,12300.7
adelboden_fec3,core_area_um2,30051.1
adelboden_fec3,die_area_um2,30851.3
adelboden_fec3,excepted_endpoints,13068
adelboden_fec3,exceptions,7
adelboden_fec3,hold_slack_ns,0.011053
adelboden_fec3,max_delays_ns,1.822
adelboden_fec3,period_ns,0.822
adelboden_fec3,power_mw,64.6866
adelboden_fec3,rx_latency_spread_cycles,0
adelboden_fec3,setup_slack_ns,0.034622
adelboden_fec3,synth_cells,72460
adelboden_fec3,timed_endpoints,74683
adelboden_fec3,wire_length_um,456285
adelboden_fec3_25g,bench_codeword_cycles,264
adelboden_fec3_25g,bench_rx_latency_cycles,86
adelboden_fec3_25g,cell_area_um2,12347
adelboden_fec3_25g,core_area_um2,30051.1
adelboden_fec3_25g,die_area_um2,30851.3
adelboden_fec3_25g,excepted_endpoints,13074
adelboden_fec3_25g,exceptions,7
adelboden_fec3_25g,hold_slack_ns,0.011034
adelboden_fec3_25g,max_delays_ns,1.7758
adelboden_fec3_25g,period_ns,0.7758
adelboden_fec3_25g,power_mw,66.3975
adelboden_fec3_25g,rx_latency_spread_cycles,0
adelboden_fec3_25g,setup_slack_ns,0.035101
adelboden_fec3_25g,synth_cells,72653
adelboden_fec3_25g,timed_endpoints,74698
adelboden_fec3_25g,wire_length_um,456344
adelboden_fec3_eco1,bench_codeword_cycles,264
adelboden_fec3_eco1,bench_rx_latency_cycles,86
adelboden_fec3_eco1,cell_area_um2,12310.4
adelboden_fec3_eco1,core_area_um2,30051.1
adelboden_fec3_eco1,die_area_um2,30851.3
adelboden_fec3_eco1,excepted_endpoints,13074
adelboden_fec3_eco1,exceptions,7
adelboden_fec3_eco1,hold_slack_ns,0.010788
adelboden_fec3_eco1,max_delays_ns,1.822
adelboden_fec3_eco1,period_ns,0.822
adelboden_fec3_eco1,power_mw,64.4175
adelboden_fec3_eco1,rx_latency_spread_cycles,0
adelboden_fec3_eco1,setup_slack_ns,0.038797
adelboden_fec3_eco1,synth_cells,72297
adelboden_fec3_eco1,timed_endpoints,74698
adelboden_fec3_eco1,wire_length_um,454553
