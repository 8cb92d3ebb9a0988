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
dice_eco_a,cell_area_um2,529912
dice_eco_a,core_area_um2,3.10369e+06
dice_eco_a,die_area_um2,3.21489e+06
dice_eco_a,excepted_endpoints,808
dice_eco_a,exceptions,8
dice_eco_a,hold_slack_ns,0.072987
dice_eco_a,max_delays_ns,8.333
dice_eco_a,period_ns,8.333
dice_eco_a,power_mw,34.5194
dice_eco_a,setup_slack_ns,-0.026973
dice_eco_a,synth_cells,24857
dice_eco_a,timed_endpoints,14682
dice_eco_a,wire_length_um,2.17907e+06
