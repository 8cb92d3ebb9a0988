name,figure,value
dice,bench_fit_rate_mfits,30.001
dice,bench_latency_cycles,21
dice,bench_stream_end_ns,331231
dice,bench_stream_start_ns,256312
dice,cell_area_um2,526960
dice,core_area_um2,3.10369e+06
dice,die_area_um2,3.21489e+06
dice,excepted_endpoints,808
dice,exceptions,8
dice,hold_slack_ns,0.078422
dice,max_delays_ns,8.333
dice,period_ns,8.333
dice,power_mw,34.4787
dice,setup_slack_ns,0.064379
dice,synth_cells,24554
dice,timed_endpoints,14682
dice,wire_length_um,2.16515e+06
dice_eco_a,bench_fit_rate_mfits,30.001
dice_eco_a,bench_latency_cycles,21
dice_eco_a,bench_stream_end_ns,331231
dice_eco_a,bench_stream_start_ns,256312
dice_eco_a,cell_area_um2,530084
dice_eco_a,core_area_um2,3.10369e+06
dice_eco_a,die_area_um2,3.21489e+06
dice_eco_a,excepted_endpoints,808
dice_eco_a,exceptions,8
dice_eco_a,hold_slack_ns,0.077449
dice_eco_a,max_delays_ns,8.333
dice_eco_a,period_ns,8.333
dice_eco_a,power_mw,34.5257
dice_eco_a,setup_slack_ns,0.064375
dice_eco_a,synth_cells,24857
dice_eco_a,timed_endpoints,14682
dice_eco_a,wire_length_um,2.18002e+06
dice_eco_b,bench_fit_rate_mfits,30.001
dice_eco_b,bench_latency_cycles,21
dice_eco_b,bench_stream_end_ns,331231
dice_eco_b,bench_stream_start_ns,256312
dice_eco_b,cell_area_um2,533448
dice_eco_b,core_area_um2,3.10369e+06
dice_eco_b,die_area_um2,3.21489e+06
dice_eco_b,excepted_endpoints,842
dice_eco_b,exceptions,8
dice_eco_b,hold_slack_ns,0.04431
dice_eco_b,max_delays_ns,8.333
dice_eco_b,period_ns,8.333
dice_eco_b,power_mw,34.6062
dice_eco_b,setup_slack_ns,0.036164
dice_eco_b,synth_cells,24887
dice_eco_b,timed_endpoints,14769
dice_eco_b,wire_length_um,2.23959e+06
