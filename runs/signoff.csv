name,figure,value
octa,bench_cycles_per_aline,1040
octa,cell_area_um2,511720
octa,core_area_um2,7.39062e+06
octa,die_area_um2,7.46653e+06
octa,excepted_endpoints,304
octa,exceptions,16
octa,hold_slack_ns,0.030586
octa,max_delays_ns,12
octa,period_ns,12.019
octa,power_mw,172.942
octa,setup_slack_ns,0.692086
octa,synth_cells,53206
octa,timed_endpoints,27348
octa,wire_length_um,3.46628e+06
octa_b,bench_cycles_per_aline,1040
octa_b,cell_area_um2,512926
octa_b,core_area_um2,7.39062e+06
octa_b,die_area_um2,7.46653e+06
octa_b,eco_changes,168
octa_b,excepted_endpoints,304
octa_b,exceptions,16
octa_b,hold_slack_ns,0.034984
octa_b,max_delays_ns,12
octa_b,period_ns,12.019
octa_b,power_mw,172.992
octa_b,setup_slack_ns,0.686471
octa_b,synth_cells,59210
octa_b,timed_endpoints,27348
octa_b,wire_length_um,3.46491e+06
