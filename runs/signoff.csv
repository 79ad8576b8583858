name,figure,value
pfom,bench_cycles_per_pattern,2048
pfom,cell_area_um2,500397
pfom,core_area_um2,5.44855e+06
pfom,die_area_um2,5.51286e+06
pfom,excepted_endpoints,7310
pfom,exceptions,12
pfom,hold_slack_ns,0.040542
pfom,max_delays_ns,44.808
pfom,period_ns,9.708
pfom,power_mw,69.8652
pfom,setup_slack_ns,0.091643
pfom,synth_cells,25138
pfom,timed_endpoints,23292
pfom,wire_length_um,1.93429e+06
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
pfom_corr_eco,bench_cycles_per_pattern,2048
pfom_corr_eco,cell_area_um2,298605
pfom_corr_eco,core_area_um2,989467
pfom_corr_eco,die_area_um2,1.00728e+06
pfom_corr_eco,excepted_endpoints,0
pfom_corr_eco,exceptions,4
pfom_corr_eco,hold_slack_ns,0.087628
pfom_corr_eco,period_ns,9.708
pfom_corr_eco,power_mw,13.8708
pfom_corr_eco,setup_slack_ns,0.005226
pfom_corr_eco,synth_cells,13151
pfom_corr_eco,timed_endpoints,12688
pfom_corr_eco,wire_length_um,1.33666e+06
pfom_eco,bench_cycles_per_pattern,2048
pfom_eco,cell_area_um2,500397
pfom_eco,core_area_um2,5.44855e+06
pfom_eco,die_area_um2,5.51286e+06
pfom_eco,excepted_endpoints,7310
pfom_eco,exceptions,12
pfom_eco,hold_slack_ns,0.040542
pfom_eco,max_delays_ns,44.808
pfom_eco,period_ns,9.708
pfom_eco,power_mw,77.126
pfom_eco,setup_slack_ns,0.091643
pfom_eco,synth_cells,25138
pfom_eco,timed_endpoints,23294
pfom_eco,wire_length_um,1.93429e+06
