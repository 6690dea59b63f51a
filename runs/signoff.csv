name,figure,value
antshrike_bc,bench_calls_per_kcycle,1813
antshrike_bc,bench_calls_per_kcycle_burst,1061
antshrike_bc,bench_credit_latency_data,7
antshrike_bc,bench_credit_latency_hdr,4
antshrike_bc,bench_ft_latency,2
antshrike_bc,bench_lanes,6
antshrike_bc,calls_per_lane_kcycle,302.167
antshrike_bc,cell_area_um2,17411.4
antshrike_bc,core_area_um2,63373.6
antshrike_bc,die_area_um2,65916.4
antshrike_bc,excepted_endpoints,260
antshrike_bc,exceptions,11
antshrike_bc,hold_slack_ns,0.00192
antshrike_bc,max_delays_ns,2.727
antshrike_bc,period_ns,0.909
antshrike_bc,power_mw,175.666
antshrike_bc,setup_slack_ns,0.122493
antshrike_bc,synth_cells,83087
antshrike_bc,timed_endpoints,127305
antshrike_bc,wire_length_um,965609
