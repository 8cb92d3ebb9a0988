name,figure,value
dice,bench_fit_rate_mfits,30.001
dice,bench_latency_cycles,21
dice,bench_stream_end_ns,331231
dice,bench_stream_start_ns,256312
dice,cell_area_um2,532122
dice,core_area_um2,3.10369e+06
dice,die_area_um2,3.21489e+06
dice,excepted_endpoints,816
dice,exceptions,8
dice,hold_slack_ns,0.087281
dice,max_delays_ns,8.333
dice,period_ns,8.333
dice,power_mw,35.1479
dice,setup_slack_ns,0.053524
dice,synth_cells,32041
dice,timed_endpoints,14660
dice,wire_length_um,2.19074e+06
dice_eco_a,bench_fit_rate_mfits,30.001
dice_eco_a,bench_latency_cycles,21
dice_eco_a,bench_stream_end_ns,331231
dice_eco_a,bench_stream_start_ns,256312
dice_eco_a,cell_area_um2,534989
dice_eco_a,core_area_um2,3.10369e+06
dice_eco_a,die_area_um2,3.21489e+06
dice_eco_a,excepted_endpoints,816
dice_eco_a,exceptions,8
dice_eco_a,hold_slack_ns,0.08727
dice_eco_a,max_delays_ns,8.333
dice_eco_a,period_ns,8.333
dice_eco_a,power_mw,35.1904
dice_eco_a,setup_slack_ns,0.053563
dice_eco_a,synth_cells,32320
dice_eco_a,timed_endpoints,14660
dice_eco_a,wire_length_um,2.20748e+06
dice_eco_b,bench_fit_rate_mfits,30.001
dice_eco_b,bench_latency_cycles,21
dice_eco_b,bench_stream_end_ns,331231
dice_eco_b,bench_stream_start_ns,256312
dice_eco_b,cell_area_um2,538565
dice_eco_b,core_area_um2,3.10369e+06
dice_eco_b,die_area_um2,3.21489e+06
dice_eco_b,excepted_endpoints,834
dice_eco_b,exceptions,8
dice_eco_b,hold_slack_ns,0.087028
dice_eco_b,max_delays_ns,8.333
dice_eco_b,period_ns,8.333
dice_eco_b,power_mw,35.2585
dice_eco_b,setup_slack_ns,0.053586
dice_eco_b,synth_cells,32383
dice_eco_b,timed_endpoints,14739
dice_eco_b,wire_length_um,2.25428e+06
