name,figure,value
ddsfw,bench_cycles_per_check,3.229
ddsfw,bench_ingress_gbps,7.6803
ddsfw,bench_verdict_latency_cycles,11
ddsfw,cell_area_um2,1.09114e+06
ddsfw,core_area_um2,3.1673e+06
ddsfw,die_area_um2,3.24528e+06
ddsfw,die_aspect_ratio,1.29992
ddsfw,excepted_endpoints,4288
ddsfw,exceptions,10
ddsfw,hold_slack_ns,0.053141
ddsfw,max_delays_ns,56.333
ddsfw,period_ns,8.333
ddsfw,power_mw,53.7992
ddsfw,setup_slack_ns,0.659088
ddsfw,synth_cells,41707
ddsfw,timed_endpoints,46228
ddsfw,wire_length_um,4.0759e+06
ddsfw-eco,bench_cycles_per_check,3.229
ddsfw-eco,bench_ingress_gbps,7.6803
ddsfw-eco,bench_verdict_latency_cycles,11
ddsfw-eco,cell_area_um2,1.10397e+06
ddsfw-eco,core_area_um2,3.1673e+06
ddsfw-eco,die_area_um2,3.24528e+06
ddsfw-eco,die_aspect_ratio,1.29992
ddsfw-eco,excepted_endpoints,4292
ddsfw-eco,exceptions,10
ddsfw-eco,hold_slack_ns,0.053141
ddsfw-eco,max_delays_ns,56.333
ddsfw-eco,period_ns,8.333
ddsfw-eco,power_mw,54.0797
ddsfw-eco,setup_slack_ns,0.653929
ddsfw-eco,synth_cells,41870
ddsfw-eco,timed_endpoints,46240
ddsfw-eco,wire_length_um,4.21961e+06
ddsfw_133,bench_cycles_per_check,3.229
ddsfw_133,bench_ingress_gbps,8.5333
ddsfw_133,bench_verdict_latency_cycles,11
ddsfw_133,cell_area_um2,1.12658e+06
ddsfw_133,core_area_um2,3.1673e+06
ddsfw_133,die_area_um2,3.24528e+06
ddsfw_133,die_aspect_ratio,1.29992
ddsfw_133,excepted_endpoints,4292
ddsfw_133,exceptions,10
ddsfw_133,hold_slack_ns,0.067966
ddsfw_133,max_delays_ns,55.5
ddsfw_133,period_ns,7.5
ddsfw_133,power_mw,59.9786
ddsfw_133,setup_slack_ns,0.5601
ddsfw_133,synth_cells,43081
ddsfw_133,timed_endpoints,46240
ddsfw_133,wire_length_um,4.19365e+06
ddsfw_133-eco,bench_cycles_per_check,3.229
ddsfw_133-eco,bench_ingress_gbps,8.5333
ddsfw_133-eco,bench_verdict_latency_cycles,11
ddsfw_133-eco,cell_area_um2,1.12658e+06
ddsfw_133-eco,core_area_um2,3.1673e+06
ddsfw_133-eco,die_area_um2,3.24528e+06
ddsfw_133-eco,die_aspect_ratio,1.29992
ddsfw_133-eco,excepted_endpoints,4292
ddsfw_133-eco,exceptions,10
ddsfw_133-eco,hold_slack_ns,0.067966
ddsfw_133-eco,max_delays_ns,55.5
ddsfw_133-eco,period_ns,7.5
ddsfw_133-eco,power_mw,59.9791
ddsfw_133-eco,setup_slack_ns,0.560081
ddsfw_133-eco,synth_cells,42900
ddsfw_133-eco,timed_endpoints,46240
ddsfw_133-eco,wire_length_um,4.19424e+06
ddsfw_compact,bench_cycles_per_check,3.229
ddsfw_compact,bench_ingress_gbps,8.5333
ddsfw_compact,bench_verdict_latency_cycles,11
ddsfw_compact,cell_area_um2,1.10845e+06
ddsfw_compact,core_area_um2,2.859e+06
ddsfw_compact,die_area_um2,2.94032e+06
ddsfw_compact,die_aspect_ratio,1.29987
ddsfw_compact,excepted_endpoints,4292
ddsfw_compact,exceptions,10
ddsfw_compact,hold_slack_ns,0.032821
ddsfw_compact,max_delays_ns,55.5
ddsfw_compact,period_ns,7.5
ddsfw_compact,power_mw,59.278
ddsfw_compact,setup_slack_ns,0.456907
ddsfw_compact,synth_cells,42900
ddsfw_compact,timed_endpoints,46240
ddsfw_compact,wire_length_um,3.89821e+06
ddsfw_large,bench_cycles_per_check,3.229
ddsfw_large,bench_endpoint_capacity,1024
ddsfw_large,bench_ingress_gbps,7.6803
ddsfw_large,bench_participant_capacity,512
ddsfw_large,bench_verdict_latency_cycles,11
ddsfw_large,cell_area_um2,1.19649e+06
ddsfw_large,core_area_um2,4.24772e+06
ddsfw_large,die_area_um2,4.34333e+06
ddsfw_large,die_aspect_ratio,1.29978
ddsfw_large,excepted_endpoints,5134
ddsfw_large,exceptions,10
ddsfw_large,hold_slack_ns,0.065062
ddsfw_large,max_delays_ns,56.333
ddsfw_large,period_ns,8.333
ddsfw_large,power_mw,48.3661
ddsfw_large,setup_slack_ns,0.670109
ddsfw_large,synth_cells,47908
ddsfw_large,timed_endpoints,49048
ddsfw_large,wire_length_um,4.53309e+06
ddsfw_lp,bench_cycles_per_check,3.229
ddsfw_lp,bench_ingress_gbps,8.5333
ddsfw_lp,bench_verdict_latency_cycles,11
ddsfw_lp,cell_area_um2,1.12762e+06
ddsfw_lp,core_area_um2,2.859e+06
ddsfw_lp,die_area_um2,2.94032e+06
ddsfw_lp,die_aspect_ratio,1.29987
ddsfw_lp,excepted_endpoints,4582
ddsfw_lp,exceptions,10
ddsfw_lp,hold_slack_ns,0.029766
ddsfw_lp,max_delays_ns,55.5
ddsfw_lp,period_ns,7.5
ddsfw_lp,power_mw,47.8874
ddsfw_lp,setup_slack_ns,0.395191
ddsfw_lp,synth_cells,44857
ddsfw_lp,timed_endpoints,47162
ddsfw_lp,wire_length_um,3.96513e+06
