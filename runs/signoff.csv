name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,490931
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,0.066521
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,139.709
octa,setup_slack_ns,0.558448
octa,synth_cells,50472
octa,timed_endpoints,26431
octa,wire_length_um,3.47968e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,491744
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,eco_changes,122
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,0.046233
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,139.753
octa_b,setup_slack_ns,0.56329
octa_b,synth_cells,57253
octa_b,timed_endpoints,26431
octa_b,wire_length_um,3.47807e+06
