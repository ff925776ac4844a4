name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,508928
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,0.053174
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,142.053
octa,setup_slack_ns,0.235659
octa,synth_cells,53340
octa,timed_endpoints,27115
octa,wire_length_um,3.52825e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,509959
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,eco_changes,158
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,0.037883
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,142.093
octa_b,setup_slack_ns,0.222109
octa_b,synth_cells,60445
octa_b,timed_endpoints,27115
octa_b,wire_length_um,3.52956e+06
