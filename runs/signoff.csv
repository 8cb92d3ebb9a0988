name,figure,value
dice,bench_fit_rate_mfits,30.001
dice,bench_latency_cycles,20
dice,bench_stream_end_ns,331222
dice,bench_stream_start_ns,256312
dice,cell_area_um2,507139
dice,core_area_um2,3.10369e+06
dice,die_area_um2,3.21489e+06
dice,excepted_endpoints,772
dice,exceptions,8
dice,hold_slack_ns,0.020916
dice,max_delays_ns,8.333
dice,period_ns,8.333
dice,power_mw,33.4139
dice,setup_slack_ns,-0.706597
dice,synth_cells,24335
dice,timed_endpoints,14254
dice,wire_length_um,2.15663e+06
