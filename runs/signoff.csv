name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,525542
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,0.066152
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,142.408
octa,setup_slack_ns,0.173296
octa,synth_cells,53340
octa,timed_endpoints,27115
octa,wire_length_um,3.54149e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,526650
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,eco_changes,150
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,0.048684
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,142.459
octa_b,setup_slack_ns,0.179847
octa_b,synth_cells,60456
octa_b,timed_endpoints,27115
octa_b,wire_length_um,3.54272e+06
