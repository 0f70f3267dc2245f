name,figure,value
ddsfw,bench_cycles_per_check,3.229
ddsfw,bench_ingress_gbps,7.6803
ddsfw,bench_verdict_latency_cycles,11
ddsfw,cell_area_um2,1.09565e+06
ddsfw,core_area_um2,3.1673e+06
ddsfw,die_area_um2,3.24528e+06
ddsfw,die_aspect_ratio,1.29992
ddsfw,excepted_endpoints,4284
ddsfw,exceptions,10
ddsfw,hold_slack_ns,0.06824
ddsfw,max_delays_ns,56.333
ddsfw,period_ns,8.333
ddsfw,power_mw,53.8609
ddsfw,setup_slack_ns,0.701099
ddsfw,synth_cells,43148
ddsfw,timed_endpoints,46216
ddsfw,wire_length_um,4.19194e+06
