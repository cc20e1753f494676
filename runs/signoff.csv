name,figure,value
tarsier_tsi,bench_latency_cycles,16
tarsier_tsi,bench_line_rate_pct,100
tarsier_tsi,bench_switch_time_error_ps,979
tarsier_tsi,cell_area_um2,22403.2
tarsier_tsi,core_area_um2,58013.9
tarsier_tsi,die_area_um2,60143.3
tarsier_tsi,excepted_endpoints,14733
tarsier_tsi,exceptions,43
tarsier_tsi,hold_slack_ns,0.0027
tarsier_tsi,max_delays_ns,14.46
tarsier_tsi,period_ns,0.853333
tarsier_tsi,power_mw,101.597
tarsier_tsi,setup_slack_ns,0.003307
tarsier_tsi,synth_cells,112451
tarsier_tsi,timed_endpoints,183730
tarsier_tsi,wire_length_um,953922
