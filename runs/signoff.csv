name,figure,value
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
