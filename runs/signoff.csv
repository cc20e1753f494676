name,figure,value
tarsier_tsi,bench_latency_cycles,16
tarsier_tsi,bench_line_rate_pct,100
tarsier_tsi,bench_switch_time_error_ps,479
tarsier_tsi,cell_area_um2,24038.1
tarsier_tsi,core_area_um2,58137.1
tarsier_tsi,die_area_um2,60268.4
tarsier_tsi,excepted_endpoints,14592
tarsier_tsi,exceptions,44
tarsier_tsi,hold_slack_ns,-0.110197
tarsier_tsi,max_delays_ns,18.16
tarsier_tsi,period_ns,0.853333
tarsier_tsi,power_mw,101.125
tarsier_tsi,setup_slack_ns,-0.122066
tarsier_tsi,synth_cells,110335
tarsier_tsi,timed_endpoints,181907
