name,figure,value
ceq,bench_chip_interval_clocks,30
ceq,bench_chip_latency_clocks,1970
ceq,bench_tap_update_clocks,17062
ceq,cell_area_um2,947496
ceq,chip_latency_clocks,1970
ceq,core_area_um2,2.66136e+06
ceq,die_area_um2,2.82931e+06
ceq,excepted_endpoints,2442
ceq,exceptions,16
ceq,hold_slack_ns,0.067191
ceq,max_delays_ns,8.68
ceq,period_ns,8.68
ceq,power_mw,49.9979
ceq,setup_slack_ns,0.609822
ceq,synth_cells,48738
ceq,timed_endpoints,33622
ceq,wire_length_um,3.0223e+06
ceq_eco,bench_chip_interval_clocks,30
ceq_eco,bench_chip_latency_clocks,1970
ceq_eco,bench_tap_update_clocks,17062
ceq_eco,cell_area_um2,947496
ceq_eco,chip_latency_clocks,1970
ceq_eco,core_area_um2,2.66136e+06
ceq_eco,die_area_um2,2.82931e+06
ceq_eco,excepted_endpoints,2540
ceq_eco,exceptions,16
ceq_eco,hold_slack_ns,0.067191
ceq_eco,max_delays_ns,8.68
ceq_eco,period_ns,8.68
ceq_eco,power_mw,49.9984
ceq_eco,setup_slack_ns,0.609822
ceq_eco,synth_cells,48817
ceq_eco,timed_endpoints,33616
ceq_eco,wire_length_um,3.02266e+06
ceq_eco2,bench_chip_interval_clocks,30
ceq_eco2,bench_chip_latency_clocks,1970
ceq_eco2,bench_tap_update_clocks,17062
ceq_eco2,cell_area_um2,947496
ceq_eco2,chip_latency_clocks,1970
ceq_eco2,core_area_um2,2.66136e+06
ceq_eco2,die_area_um2,2.82931e+06
ceq_eco2,excepted_endpoints,2542
ceq_eco2,exceptions,16
ceq_eco2,hold_slack_ns,0.067191
ceq_eco2,max_delays_ns,8.68
ceq_eco2,period_ns,8.68
ceq_eco2,power_mw,49.9996
ceq_eco2,setup_slack_ns,0.609822
ceq_eco2,synth_cells,48805
ceq_eco2,timed_endpoints,33616
ceq_eco2,wire_length_um,3.02293e+06
ceq_v13,bench_chip_interval_clocks,30
ceq_v13,bench_chip_latency_clocks,1970
ceq_v13,bench_tap_update_clocks,17062
ceq_v13,cell_area_um2,952819
ceq_v13,chip_latency_clocks,1970
ceq_v13,core_area_um2,2.66136e+06
ceq_v13,die_area_um2,2.82931e+06
ceq_v13,excepted_endpoints,2566
ceq_v13,exceptions,16
ceq_v13,hold_slack_ns,0.044453
ceq_v13,max_delays_ns,8.68
ceq_v13,period_ns,8.68
ceq_v13,power_mw,50.9225
ceq_v13,setup_slack_ns,0.420907
ceq_v13,synth_cells,48893
ceq_v13,timed_endpoints,33688
ceq_v13,wire_length_um,3.16964e+06
ceq_v2,bench_chip_interval_clocks,30
ceq_v2,bench_chip_latency_clocks,1970
ceq_v2,bench_tap_update_clocks,17062
ceq_v2,cell_area_um2,855646
ceq_v2,chip_latency_clocks,1970
ceq_v2,core_area_um2,2.45832e+06
ceq_v2,die_area_um2,2.61983e+06
ceq_v2,excepted_endpoints,2462
ceq_v2,exceptions,16
ceq_v2,hold_slack_ns,0.050814
ceq_v2,max_delays_ns,8.68
ceq_v2,period_ns,8.68
ceq_v2,power_mw,37.5703
ceq_v2,setup_slack_ns,1.19599
ceq_v2,synth_cells,35633
ceq_v2,timed_endpoints,32870
ceq_v2,wire_length_um,3.19439e+06
ceq_v21,bench_chip_interval_clocks,30
ceq_v21,bench_chip_latency_clocks,1970
ceq_v21,bench_tap_update_clocks,17062
ceq_v21,cell_area_um2,843473
ceq_v21,chip_latency_clocks,1970
ceq_v21,core_area_um2,2.45832e+06
ceq_v21,die_area_um2,2.61983e+06
ceq_v21,excepted_endpoints,2474
ceq_v21,exceptions,16
ceq_v21,hold_slack_ns,0.075878
ceq_v21,max_delays_ns,8.68
ceq_v21,period_ns,8.68
ceq_v21,power_mw,31.4468
ceq_v21,setup_slack_ns,1.41721
ceq_v21,synth_cells,35818
ceq_v21,timed_endpoints,32954
ceq_v21,wire_length_um,3.19851e+06
ceq_v22,bench_chip_interval_clocks,30
ceq_v22,bench_chip_latency_clocks,1970
ceq_v22,bench_tap_update_clocks,17062
ceq_v22,cell_area_um2,843954
ceq_v22,chip_latency_clocks,1970
ceq_v22,core_area_um2,2.45832e+06
ceq_v22,die_area_um2,2.61983e+06
ceq_v22,excepted_endpoints,2474
ceq_v22,exceptions,16
ceq_v22,hold_slack_ns,0.075877
ceq_v22,max_delays_ns,8.68
ceq_v22,period_ns,8.68
ceq_v22,power_mw,31.5319
ceq_v22,setup_slack_ns,1.41723
ceq_v22,synth_cells,35818
ceq_v22,timed_endpoints,32954
ceq_v22,wire_length_um,3.20651e+06
ceq_v23,bench_chip_interval_clocks,30
ceq_v23,bench_chip_latency_clocks,1970
ceq_v23,bench_tap_update_clocks,17062
ceq_v23,cell_area_um2,844493
ceq_v23,chip_latency_clocks,1970
ceq_v23,core_area_um2,2.45832e+06
ceq_v23,die_area_um2,2.61983e+06
ceq_v23,excepted_endpoints,2498
ceq_v23,exceptions,16
ceq_v23,hold_slack_ns,0.059331
ceq_v23,max_delays_ns,8.68
ceq_v23,period_ns,8.68
ceq_v23,power_mw,31.5002
ceq_v23,setup_slack_ns,1.35027
ceq_v23,synth_cells,35740
ceq_v23,timed_endpoints,33022
ceq_v23,wire_length_um,3.13334e+06
