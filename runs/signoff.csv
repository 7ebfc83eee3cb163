name,figure,value
rtx_base,bench_cycles,86311
rtx_base,bench_nak_latency_cycles,5
rtx_base,bench_throughput_pct,100
rtx_base,cell_area_um2,985967
rtx_base,core_area_um2,4.23013e+06
rtx_base,die_area_um2,4.27993e+06
rtx_base,excepted_endpoints,256
rtx_base,exceptions,15
rtx_base,hold_slack_ns,0.010602
rtx_base,max_delays_ns,8.333
rtx_base,period_ns,8.333
rtx_base,power_mw,70.7481
rtx_base,setup_slack_ns,-0.175452
rtx_base,synth_cells,47345
rtx_base,timed_endpoints,37676
rtx_base,wire_length_um,3.96452e+06
