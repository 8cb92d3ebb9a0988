name,figure,value
dice,bench_fit_rate_mfits,30.001
dice,bench_latency_cycles,21
dice,bench_stream_end_ns,331231
dice,bench_stream_start_ns,256312
dice,cell_area_um2,536747
dice,core_area_um2,3.10369e+06
dice,die_area_um2,3.21489e+06
dice,excepted_endpoints,810
dice,exceptions,8
dice,hold_slack_ns,0.092305
dice,max_delays_ns,8.333
dice,period_ns,8.333
dice,power_mw,36.001
dice,setup_slack_ns,0.054074
dice,synth_cells,32041
dice,timed_endpoints,14655
dice,wire_length_um,2.23473e+06
dice_eco_a,bench_fit_rate_mfits,30.001
dice_eco_a,bench_latency_cycles,21
dice_eco_a,bench_stream_end_ns,331231
dice_eco_a,bench_stream_start_ns,256312
dice_eco_a,cell_area_um2,539621
dice_eco_a,core_area_um2,3.10369e+06
dice_eco_a,die_area_um2,3.21489e+06
dice_eco_a,excepted_endpoints,810
dice_eco_a,exceptions,8
dice_eco_a,hold_slack_ns,0.092305
dice_eco_a,max_delays_ns,8.333
dice_eco_a,period_ns,8.333
dice_eco_a,power_mw,36.0467
dice_eco_a,setup_slack_ns,0.054005
dice_eco_a,synth_cells,32320
dice_eco_a,timed_endpoints,14655
dice_eco_a,wire_length_um,2.25148e+06
dice_eco_b,bench_fit_rate_mfits,30.001
dice_eco_b,bench_latency_cycles,21
dice_eco_b,bench_stream_end_ns,331231
dice_eco_b,bench_stream_start_ns,256312
dice_eco_b,cell_area_um2,543366
dice_eco_b,core_area_um2,3.10369e+06
dice_eco_b,die_area_um2,3.21489e+06
dice_eco_b,excepted_endpoints,828
dice_eco_b,exceptions,8
dice_eco_b,hold_slack_ns,-0.236917
dice_eco_b,max_delays_ns,8.333
dice_eco_b,period_ns,8.333
dice_eco_b,power_mw,36.1449
dice_eco_b,setup_slack_ns,-2.572
dice_eco_b,synth_cells,32383
dice_eco_b,timed_endpoints,14734
dice_eco_b,wire_length_um,2.31607e+06
