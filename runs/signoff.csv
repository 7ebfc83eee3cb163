name,figure,value
rtx_base,bench_cycles,86311
rtx_base,bench_nak_latency_cycles,5
rtx_base,bench_throughput_pct,100
rtx_base,cell_area_um2,1.01814e+06
rtx_base,core_area_um2,4.23013e+06
rtx_base,die_area_um2,4.27993e+06
rtx_base,excepted_endpoints,254
rtx_base,exceptions,15
rtx_base,hold_slack_ns,0.05353
rtx_base,max_delays_ns,8.333
rtx_base,period_ns,8.333
rtx_base,power_mw,73.0563
rtx_base,setup_slack_ns,0.055409
rtx_base,synth_cells,48217
rtx_base,timed_endpoints,38665
rtx_base,wire_length_um,4.12456e+06
rtx_final,bench_cycles,86311
rtx_final,bench_nak_latency_cycles,5
rtx_final,bench_throughput_pct,100
rtx_final,cell_area_um2,1.07494e+06
rtx_final,core_area_um2,4.23013e+06
rtx_final,die_area_um2,4.27993e+06
rtx_final,excepted_endpoints,254
rtx_final,exceptions,15
rtx_final,hold_slack_ns,0.033947
rtx_final,max_delays_ns,8.333
rtx_final,period_ns,8.333
rtx_final,power_mw,77.6698
rtx_final,setup_slack_ns,0.079037
rtx_final,synth_cells,53145
rtx_final,timed_endpoints,40040
rtx_final,wire_length_um,4.36945e+06
