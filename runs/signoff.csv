name,figure,value
dice,bench_fit_rate_mfits,30.001
dice,bench_latency_cycles,21
dice,bench_stream_end_ns,331231
dice,bench_stream_start_ns,256312
dice,cell_area_um2,568056
dice,core_area_um2,3.10369e+06
dice,die_area_um2,3.21489e+06
dice,excepted_endpoints,782
dice,exceptions,8
dice,hold_slack_ns,0.094362
dice,max_delays_ns,8.333
dice,period_ns,8.333
dice,power_mw,36.2394
dice,setup_slack_ns,0.195761
dice,synth_cells,32468
dice,timed_endpoints,14220
dice,wire_length_um,2.33912e+06
dice_eco_a,bench_fit_rate_mfits,30.001
dice_eco_a,bench_latency_cycles,21
dice_eco_a,bench_stream_end_ns,331231
dice_eco_a,bench_stream_start_ns,256312
dice_eco_a,cell_area_um2,571320
dice_eco_a,core_area_um2,3.10369e+06
dice_eco_a,die_area_um2,3.21489e+06
dice_eco_a,excepted_endpoints,782
dice_eco_a,exceptions,8
dice_eco_a,hold_slack_ns,0.102505
dice_eco_a,max_delays_ns,8.333
dice_eco_a,period_ns,8.333
dice_eco_a,power_mw,36.3276
dice_eco_a,setup_slack_ns,0.114224
dice_eco_a,synth_cells,32427
dice_eco_a,timed_endpoints,14220
dice_eco_a,wire_length_um,2.37424e+06
dice_eco_b,bench_fit_rate_mfits,30.001
dice_eco_b,bench_latency_cycles,21
dice_eco_b,bench_stream_end_ns,331231
dice_eco_b,bench_stream_start_ns,256312
dice_eco_b,cell_area_um2,574800
dice_eco_b,core_area_um2,3.10369e+06
dice_eco_b,die_area_um2,3.21489e+06
dice_eco_b,excepted_endpoints,798
dice_eco_b,exceptions,8
dice_eco_b,hold_slack_ns,0.102445
dice_eco_b,max_delays_ns,8.333
dice_eco_b,period_ns,8.333
dice_eco_b,power_mw,36.4107
dice_eco_b,setup_slack_ns,0.09897
dice_eco_b,synth_cells,32603
dice_eco_b,timed_endpoints,14298
dice_eco_b,wire_length_um,2.43018e+06
dice_eco_c,bench_fit_rate_mfits,30.001
dice_eco_c,bench_latency_cycles,21
dice_eco_c,bench_stream_end_ns,331231
dice_eco_c,bench_stream_start_ns,256312
dice_eco_c,cell_area_um2,574800
dice_eco_c,core_area_um2,3.10369e+06
dice_eco_c,die_area_um2,3.21489e+06
dice_eco_c,excepted_endpoints,798
dice_eco_c,exceptions,8
dice_eco_c,hold_slack_ns,0.102303
dice_eco_c,max_delays_ns,8.333
dice_eco_c,period_ns,8.333
dice_eco_c,power_mw,36.4132
dice_eco_c,setup_slack_ns,0.099745
dice_eco_c,synth_cells,32695
dice_eco_c,timed_endpoints,14298
dice_eco_c,wire_length_um,2.43274e+06
