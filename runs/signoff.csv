name,figure,value
jessamine_pbuf,bench_lines_per_cycle,3.456
jessamine_pbuf,bench_read_latency_cycles,6
jessamine_pbuf,bench_write_lines_per_cycle,3.044
jessamine_pbuf,cell_area_um2,5946.42
jessamine_pbuf,core_area_um2,38061.5
jessamine_pbuf,die_area_um2,40144.9
jessamine_pbuf,die_aspect,1.6
jessamine_pbuf,excepted_endpoints,2232
jessamine_pbuf,exceptions,19
jessamine_pbuf,hold_slack_ns,0.008033
jessamine_pbuf,max_delays_ns,1
jessamine_pbuf,period_ns,1
jessamine_pbuf,power_mw,62.223
jessamine_pbuf,register_clock_power_mw,8.71962
jessamine_pbuf,setup_slack_ns,0.039952
jessamine_pbuf,synth_cells,24269
jessamine_pbuf,timed_endpoints,56585
jessamine_pbuf,wire_length_um,490262
jessamine_pbuf_1g2,bench_lines_per_cycle,3.456
jessamine_pbuf_1g2,bench_read_latency_cycles,6
jessamine_pbuf_1g2,bench_write_lines_per_cycle,3.044
jessamine_pbuf_1g2,cell_area_um2,6056.24
jessamine_pbuf_1g2,core_area_um2,36347.9
jessamine_pbuf_1g2,die_area_um2,39062.5
jessamine_pbuf_1g2,die_aspect,1.6
jessamine_pbuf_1g2,excepted_endpoints,2238
jessamine_pbuf_1g2,exceptions,19
jessamine_pbuf_1g2,hold_slack_ns,0.008249
jessamine_pbuf_1g2,max_delays_ns,0.8333
jessamine_pbuf_1g2,period_ns,0.8333
jessamine_pbuf_1g2,power_mw,65.0966
jessamine_pbuf_1g2,setup_slack_ns,0.039737
jessamine_pbuf_1g2,synth_cells,24560
jessamine_pbuf_1g2,timed_endpoints,56939
jessamine_pbuf_1g2,wire_length_um,476165
jessamine_pbuf_1g2_eco2,bench_lines_per_cycle,3.456
jessamine_pbuf_1g2_eco2,bench_read_latency_cycles,6
jessamine_pbuf_1g2_eco2,bench_write_lines_per_cycle,3.044
jessamine_pbuf_1g2_eco2,cell_area_um2,6200.03
jessamine_pbuf_1g2_eco2,core_area_um2,38061.5
jessamine_pbuf_1g2_eco2,die_area_um2,40144.9
jessamine_pbuf_1g2_eco2,die_aspect,1.6
jessamine_pbuf_1g2_eco2,excepted_endpoints,2238
jessamine_pbuf_1g2_eco2,exceptions,19
jessamine_pbuf_1g2_eco2,hold_slack_ns,0.008659
jessamine_pbuf_1g2_eco2,max_delays_ns,0.8333
jessamine_pbuf_1g2_eco2,period_ns,0.8333
jessamine_pbuf_1g2_eco2,power_mw,74.6602
jessamine_pbuf_1g2_eco2,setup_slack_ns,0.025655
jessamine_pbuf_1g2_eco2,synth_cells,24975
jessamine_pbuf_1g2_eco2,timed_endpoints,56924
jessamine_pbuf_1g2_eco2,wire_length_um,494076
jessamine_pbuf_eco1,bench_lines_per_cycle,3.456
jessamine_pbuf_eco1,bench_read_latency_cycles,6
jessamine_pbuf_eco1,bench_write_lines_per_cycle,3.044
jessamine_pbuf_eco1,cell_area_um2,7033.41
jessamine_pbuf_eco1,core_area_um2,38061.5
jessamine_pbuf_eco1,die_area_um2,40144.9
jessamine_pbuf_eco1,die_aspect,1.6
jessamine_pbuf_eco1,excepted_endpoints,2178
jessamine_pbuf_eco1,exceptions,19
jessamine_pbuf_eco1,hold_slack_ns,0.0076
jessamine_pbuf_eco1,max_delays_ns,1
jessamine_pbuf_eco1,period_ns,1
jessamine_pbuf_eco1,power_mw,83.7469
jessamine_pbuf_eco1,setup_slack_ns,0.060926
jessamine_pbuf_eco1,synth_cells,34302
jessamine_pbuf_eco1,timed_endpoints,56240
jessamine_pbuf_eco1,wire_length_um,506027
pbuf_sw,cell_area_um2,965.735
pbuf_sw,core_area_um2,9782.45
pbuf_sw,die_area_um2,9861.91
pbuf_sw,excepted_endpoints,0
pbuf_sw,exceptions,4
pbuf_sw,hold_slack_ns,0.007415
pbuf_sw,period_ns,1
pbuf_sw,power_mw,26.6778
pbuf_sw,register_clock_power_mw,0.969762
pbuf_sw,setup_slack_ns,0.026951
pbuf_sw,synth_cells,4477
pbuf_sw,timed_endpoints,6612
pbuf_sw,wire_length_um,180901
pbuf_sw_1g2,cell_area_um2,948.852
pbuf_sw_1g2,core_area_um2,9782.45
pbuf_sw_1g2,die_area_um2,9861.91
pbuf_sw_1g2,excepted_endpoints,0
pbuf_sw_1g2,exceptions,4
pbuf_sw_1g2,hold_slack_ns,0.008901
pbuf_sw_1g2,period_ns,0.8333
pbuf_sw_1g2,power_mw,22.2994
pbuf_sw_1g2,setup_slack_ns,0.039721
pbuf_sw_1g2,synth_cells,4259
pbuf_sw_1g2,timed_endpoints,6620
pbuf_sw_1g2,wire_length_um,181098
pbuf_sw_eco1,cell_area_um2,1068.15
pbuf_sw_eco1,core_area_um2,9782.45
pbuf_sw_eco1,die_area_um2,9861.91
pbuf_sw_eco1,excepted_endpoints,0
pbuf_sw_eco1,exceptions,4
pbuf_sw_eco1,hold_slack_ns,0.007818
pbuf_sw_eco1,period_ns,1
pbuf_sw_eco1,power_mw,28.4613
pbuf_sw_eco1,setup_slack_ns,0.02028
pbuf_sw_eco1,synth_cells,5549
pbuf_sw_eco1,timed_endpoints,6596
pbuf_sw_eco1,wire_length_um,191674
