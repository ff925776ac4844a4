name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,494835
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,-0.140722
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,178.761
octa,setup_slack_ns,-6.92958
octa,synth_cells,52525
octa,timed_endpoints,26534
octa,wire_length_um,4.07319e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,500246
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,eco_changes,1062
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,-0.039603
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,178.79
octa_b,setup_slack_ns,-9.31345
octa_b,synth_cells,58198
octa_b,timed_endpoints,26534
octa_b,wire_length_um,4.08531e+06
