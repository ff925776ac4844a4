name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,502990
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,0.086882
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,140.572
octa,setup_slack_ns,0.475874
octa,synth_cells,52708
octa,timed_endpoints,26815
octa,wire_length_um,3.4997e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,503931
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,eco_changes,121
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,0.070004
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,140.612
octa_b,setup_slack_ns,0.456339
octa_b,synth_cells,59642
octa_b,timed_endpoints,26815
octa_b,wire_length_um,3.49844e+06
