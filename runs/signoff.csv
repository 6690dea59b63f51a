name,figure,value
antshrike_bc,bench_calls_per_kcycle,1813
antshrike_bc,bench_calls_per_kcycle_burst,1061
antshrike_bc,bench_credit_latency_data,7
antshrike_bc,bench_credit_latency_hdr,4
antshrike_bc,bench_ft_latency,2
antshrike_bc,bench_lanes,6
antshrike_bc,calls_per_lane_kcycle,302.167
antshrike_bc,cell_area_um2,17511.7
antshrike_bc,core_area_um2,63373.6
antshrike_bc,die_area_um2,65916.4
antshrike_bc,excepted_endpoints,3056
antshrike_bc,exceptions,11
antshrike_bc,hold_slack_ns,0.000473
antshrike_bc,max_delays_ns,2.727
antshrike_bc,period_ns,0.909
antshrike_bc,power_mw,176.362
antshrike_bc,setup_slack_ns,0.127515
antshrike_bc,synth_cells,82921
antshrike_bc,timed_endpoints,127549
antshrike_bc,wire_length_um,969676
antshrike_bc8,bench_calls_per_kcycle,2370
antshrike_bc8,bench_calls_per_kcycle_burst,1062
antshrike_bc8,bench_credit_latency_data,7
antshrike_bc8,bench_credit_latency_hdr,4
antshrike_bc8,bench_ft_latency,2
antshrike_bc8,bench_lanes,8
antshrike_bc8,calls_per_lane_kcycle,296.25
antshrike_bc8,cell_area_um2,2004.76
antshrike_bc8,core_area_um2,83980.8
antshrike_bc8,die_area_um2,86903.1
antshrike_bc8,excepted_endpoints,552
antshrike_bc8,exceptions,11
antshrike_bc8,hold_slack_ns,0.010753
antshrike_bc8,max_delays_ns,2.727
antshrike_bc8,period_ns,0.909
antshrike_bc8,power_mw,233.64
antshrike_bc8,setup_slack_ns,0.077326
antshrike_bc8,synth_cells,5980
antshrike_bc8,timed_endpoints,14593
antshrike_bc8,wire_length_um,383787
antshrike_bc8_eco2,bench_calls_per_kcycle,2370
antshrike_bc8_eco2,bench_calls_per_kcycle_burst,1062
antshrike_bc8_eco2,bench_credit_latency_data,7
antshrike_bc8_eco2,bench_credit_latency_hdr,4
antshrike_bc8_eco2,bench_ft_latency,2
antshrike_bc8_eco2,bench_lanes,8
antshrike_bc8_eco2,calls_per_lane_kcycle,296.25
antshrike_bc8_eco2,cell_area_um2,2003.85
antshrike_bc8_eco2,core_area_um2,83980.8
antshrike_bc8_eco2,die_area_um2,86903.1
antshrike_bc8_eco2,excepted_endpoints,548
antshrike_bc8_eco2,exceptions,11
antshrike_bc8_eco2,hold_slack_ns,0.007348
antshrike_bc8_eco2,max_delays_ns,2.727
antshrike_bc8_eco2,period_ns,0.909
antshrike_bc8_eco2,power_mw,233.922
antshrike_bc8_eco2,setup_slack_ns,0.114694
antshrike_bc8_eco2,synth_cells,5933
antshrike_bc8_eco2,timed_endpoints,14573
antshrike_bc8_eco2,wire_length_um,381886
antshrike_bc_eco1,bench_calls_per_kcycle,1813
antshrike_bc_eco1,bench_calls_per_kcycle_burst,1061
antshrike_bc_eco1,bench_credit_latency_data,7
antshrike_bc_eco1,bench_credit_latency_hdr,4
antshrike_bc_eco1,bench_ft_latency,2
antshrike_bc_eco1,bench_lanes,6
antshrike_bc_eco1,calls_per_lane_kcycle,302.167
antshrike_bc_eco1,cell_area_um2,17400
antshrike_bc_eco1,core_area_um2,63373.6
antshrike_bc_eco1,die_area_um2,65916.4
antshrike_bc_eco1,excepted_endpoints,260
antshrike_bc_eco1,exceptions,11
antshrike_bc_eco1,hold_slack_ns,0.000313
antshrike_bc_eco1,max_delays_ns,2.727
antshrike_bc_eco1,period_ns,0.909
antshrike_bc_eco1,power_mw,175.567
antshrike_bc_eco1,setup_slack_ns,0.147492
antshrike_bc_eco1,synth_cells,83177
antshrike_bc_eco1,timed_endpoints,127533
antshrike_bc_eco1,wire_length_um,951787
antshrike_bc_g125,bench_calls_per_kcycle,1815
antshrike_bc_g125,bench_calls_per_kcycle_burst,1061
antshrike_bc_g125,bench_credit_latency_data,7
antshrike_bc_g125,bench_credit_latency_hdr,4
antshrike_bc_g125,bench_ft_latency,2
antshrike_bc_g125,bench_lanes,6
antshrike_bc_g125,calls_per_lane_kcycle,302.5
antshrike_bc_g125,calls_per_us,2322.5
antshrike_bc_g125,cell_area_um2,17511.7
antshrike_bc_g125,core_area_um2,63373.6
antshrike_bc_g125,die_area_um2,65916.4
antshrike_bc_g125,excepted_endpoints,3056
antshrike_bc_g125,exceptions,11
antshrike_bc_g125,hold_slack_ns,0.000473
antshrike_bc_g125,max_delays_ns,2.4
antshrike_bc_g125,period_ns,0.8
antshrike_bc_g125,power_mw,199.503
antshrike_bc_g125,setup_slack_ns,0.018515
antshrike_bc_g125,synth_cells,82921
antshrike_bc_g125,timed_endpoints,127549
antshrike_bc_g125,wire_length_um,969676
antshrike_bc_g125_eco1,bench_calls_per_kcycle,1815
antshrike_bc_g125_eco1,bench_calls_per_kcycle_burst,1061
antshrike_bc_g125_eco1,bench_credit_latency_data,7
antshrike_bc_g125_eco1,bench_credit_latency_hdr,4
antshrike_bc_g125_eco1,bench_ft_latency,2
antshrike_bc_g125_eco1,bench_lanes,6
antshrike_bc_g125_eco1,calls_per_lane_kcycle,302.5
antshrike_bc_g125_eco1,calls_per_us,2383.43
antshrike_bc_g125_eco1,cell_area_um2,17400
antshrike_bc_g125_eco1,core_area_um2,63373.6
antshrike_bc_g125_eco1,die_area_um2,65916.4
antshrike_bc_g125_eco1,excepted_endpoints,260
antshrike_bc_g125_eco1,exceptions,11
antshrike_bc_g125_eco1,hold_slack_ns,0.000313
antshrike_bc_g125_eco1,max_delays_ns,2.4
antshrike_bc_g125_eco1,period_ns,0.8
antshrike_bc_g125_eco1,power_mw,198.611
antshrike_bc_g125_eco1,setup_slack_ns,0.038492
antshrike_bc_g125_eco1,synth_cells,83177
antshrike_bc_g125_eco1,timed_endpoints,127533
antshrike_bc_g125_eco1,wire_length_um,951787
bc_lane_pair,bench_calls_per_kcycle,2370
bc_lane_pair,bench_lanes,8
bc_lane_pair,cell_area_um2,5468.2
bc_lane_pair,core_area_um2,17607.3
bc_lane_pair,die_area_um2,18190.5
bc_lane_pair,excepted_endpoints,0
bc_lane_pair,exceptions,2
bc_lane_pair,hold_slack_ns,0.006353
bc_lane_pair,period_ns,0.909
bc_lane_pair,power_mw,55.9086
bc_lane_pair,setup_slack_ns,0.02848
bc_lane_pair,synth_cells,25275
bc_lane_pair,timed_endpoints,39822
bc_lane_pair,wire_length_um,317522
bc_lane_pair_eco2,bench_calls_per_kcycle,2370
bc_lane_pair_eco2,bench_lanes,8
bc_lane_pair_eco2,cell_area_um2,5457.32
bc_lane_pair_eco2,core_area_um2,17607.3
bc_lane_pair_eco2,die_area_um2,18190.5
bc_lane_pair_eco2,excepted_endpoints,0
bc_lane_pair_eco2,exceptions,2
bc_lane_pair_eco2,hold_slack_ns,0.006001
bc_lane_pair_eco2,period_ns,0.909
bc_lane_pair_eco2,power_mw,55.9879
bc_lane_pair_eco2,setup_slack_ns,0.021044
bc_lane_pair_eco2,synth_cells,25815
bc_lane_pair_eco2,timed_endpoints,39818
bc_lane_pair_eco2,wire_length_um,313848
