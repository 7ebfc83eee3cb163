name,figure,value
rtx_base,bench_cycles,86311
rtx_base,bench_nak_latency_cycles,5
rtx_base,bench_throughput_pct,100
rtx_base,cell_area_um2,1.02923e+06
rtx_base,core_area_um2,4.23013e+06
rtx_base,die_area_um2,4.27993e+06
rtx_base,excepted_endpoints,256
rtx_base,exceptions,15
rtx_base,hold_slack_ns,0.051245
rtx_base,max_delays_ns,8.333
rtx_base,period_ns,8.333
rtx_base,power_mw,74.9405
rtx_base,setup_slack_ns,-0.138154
rtx_base,synth_cells,48251
rtx_base,timed_endpoints,38666
rtx_base,wire_length_um,4.24881e+06
rtx_final,bench_cycles,86311
rtx_final,bench_nak_latency_cycles,5
rtx_final,bench_throughput_pct,100
rtx_final,cell_area_um2,1.10436e+06
rtx_final,core_area_um2,4.23013e+06
rtx_final,die_area_um2,4.27993e+06
rtx_final,excepted_endpoints,256
rtx_final,exceptions,15
rtx_final,hold_slack_ns,0.05019
rtx_final,max_delays_ns,8.333
rtx_final,period_ns,8.333
rtx_final,power_mw,78.4205
rtx_final,setup_slack_ns,0.060965
rtx_final,synth_cells,52627
rtx_final,timed_endpoints,40041
rtx_final,wire_length_um,4.54152e+06
