name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,477566
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,-0.012814
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,177.729
octa,setup_slack_ns,-2.69575
octa,synth_cells,52525
octa,timed_endpoints,26534
octa,wire_length_um,4.03141e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,471694
octa_b,core_area_um2,3.81957e+06
octa_b,die_area_um2,3.87635e+06
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,-0.351126
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,174.446
octa_b,setup_slack_ns,-4.48677
octa_b,synth_cells,52644
octa_b,timed_endpoints,26534
octa_b,wire_length_um,4.29357e+06
