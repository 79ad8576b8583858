name,figure,value
pfom,bench_cycles_per_pattern,2048
pfom,cell_area_um2,516623
pfom,core_area_um2,5.44855e+06
pfom,die_area_um2,5.51286e+06
pfom,excepted_endpoints,7308
pfom,exceptions,12
pfom,hold_slack_ns,-0.006304
pfom,max_delays_ns,9.708
pfom,period_ns,9.708
pfom,power_mw,72.7674
pfom,setup_slack_ns,-0.057257
pfom,synth_cells,25551
pfom,timed_endpoints,23291
pfom,wire_length_um,2.06776e+06
pfom_corr,bench_cycles_per_pattern,2048
pfom_corr,cell_area_um2,271097
pfom_corr,core_area_um2,989467
pfom_corr,die_area_um2,1.00728e+06
pfom_corr,excepted_endpoints,0
pfom_corr,exceptions,4
pfom_corr,hold_slack_ns,0.044366
pfom_corr,period_ns,9.708
pfom_corr,power_mw,12.0655
pfom_corr,setup_slack_ns,0.032423
pfom_corr,synth_cells,12090
pfom_corr,timed_endpoints,11792
pfom_corr,wire_length_um,1.08652e+06
