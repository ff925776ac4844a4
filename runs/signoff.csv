name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,515957
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,0.030389
octa,max_delays_ns,12
octa,period_ns,12.019
octa,setup_slack_ns,0.669365
octa,synth_cells,53206
octa,timed_endpoints,27366
octa,wire_length_um,3.5269e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,517032
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,0.034442
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,setup_slack_ns,0.672241
octa_b,timed_endpoints,27366
octa_b,wire_length_um,3.52563e+06
