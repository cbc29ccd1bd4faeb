name,figure,value
pchd-base,bench_cycles,19729
pchd-base,bench_decode_cycles,465
pchd-base,bench_decode_latency,699
pchd-base,bench_equalize_cycles,214
pchd-base,bench_idle_end_ns,50812
pchd-base,bench_idle_start_ns,812
pchd-base,bench_input_stall_cycles,0
pchd-base,cell_area_um2,627089
pchd-base,core_area_um2,1.8273e+06
pchd-base,die_area_um2,1.88755e+06
pchd-base,excepted_endpoints,9392
pchd-base,exceptions,26
pchd-base,hold_slack_ns,0.069079
pchd-base,max_delays_ns,7.299
pchd-base,period_ns,7.299
pchd-base,power_mw,9.39439
pchd-base,setup_slack_ns,0.837284
pchd-base,synth_cells,33949
pchd-base,timed_endpoints,28725
pchd-base,wire_length_um,1.99184e+06
pchd-eco1,bench_cycles,19729
pchd-eco1,bench_decode_cycles,465
pchd-eco1,bench_decode_latency,699
pchd-eco1,bench_equalize_cycles,214
pchd-eco1,bench_idle_end_ns,50812
pchd-eco1,bench_idle_start_ns,812
pchd-eco1,bench_input_stall_cycles,0
pchd-eco1,cell_area_um2,629987
pchd-eco1,core_area_um2,1.8273e+06
pchd-eco1,die_area_um2,1.88755e+06
pchd-eco1,excepted_endpoints,9440
pchd-eco1,exceptions,26
pchd-eco1,hold_slack_ns,0.069045
pchd-eco1,max_delays_ns,7.299
pchd-eco1,period_ns,7.299
pchd-eco1,power_mw,9.423
pchd-eco1,setup_slack_ns,0.568696
pchd-eco1,synth_cells,33567
pchd-eco1,timed_endpoints,28869
pchd-eco1,wire_length_um,2.05781e+06
pchd-eco2,bench_cycles,19729
pchd-eco2,bench_decode_cycles,465
pchd-eco2,bench_decode_latency,699
pchd-eco2,bench_equalize_cycles,214
pchd-eco2,bench_idle_end_ns,50812
pchd-eco2,bench_idle_start_ns,812
pchd-eco2,bench_input_stall_cycles,0
pchd-eco2,cell_area_um2,631758
pchd-eco2,core_area_um2,1.8273e+06
pchd-eco2,die_area_um2,1.88755e+06
pchd-eco2,excepted_endpoints,9462
pchd-eco2,exceptions,26
pchd-eco2,hold_slack_ns,0.068023
pchd-eco2,max_delays_ns,7.299
pchd-eco2,period_ns,7.299
pchd-eco2,power_mw,9.43339
pchd-eco2,setup_slack_ns,0.438145
pchd-eco2,synth_cells,33936
pchd-eco2,timed_endpoints,28935
pchd-eco2,wire_length_um,2.08332e+06
pchd-eco3,bench_cycles,19729
pchd-eco3,bench_decode_cycles,465
pchd-eco3,bench_decode_latency,699
pchd-eco3,bench_equalize_cycles,214
pchd-eco3,bench_idle_end_ns,50812
pchd-eco3,bench_idle_start_ns,812
pchd-eco3,bench_input_stall_cycles,0
pchd-eco3,cell_area_um2,631758
pchd-eco3,core_area_um2,1.8273e+06
pchd-eco3,die_area_um2,1.88755e+06
pchd-eco3,excepted_endpoints,9462
pchd-eco3,exceptions,26
pchd-eco3,hold_slack_ns,0.068105
pchd-eco3,max_delays_ns,7.299
pchd-eco3,period_ns,7.299
pchd-eco3,power_mw,9.43351
pchd-eco3,setup_slack_ns,0.437431
pchd-eco3,synth_cells,33609
pchd-eco3,timed_endpoints,28937
pchd-eco3,wire_length_um,2.08363e+06
