name,figure,value
pchd-base,bench_cycles,19729
pchd-base,bench_decode_cycles,465
pchd-base,bench_decode_latency,699
pchd-base,bench_equalize_cycles,214
pchd-base,bench_idle_end_ns,50812
pchd-base,bench_idle_start_ns,812
pchd-base,bench_input_stall_cycles,0
pchd-base,cell_area_um2,631119
pchd-base,core_area_um2,1.8273e+06
pchd-base,die_area_um2,1.88755e+06
pchd-base,excepted_endpoints,9392
pchd-base,exceptions,26
pchd-base,hold_slack_ns,0.042761
pchd-base,max_delays_ns,7.299
pchd-base,period_ns,7.299
pchd-base,power_mw,9.41349
pchd-base,setup_slack_ns,0.984464
pchd-base,synth_cells,33949
pchd-base,timed_endpoints,28725
pchd-base,wire_length_um,2.03294e+06
pchd-eco1,bench_cycles,19729
pchd-eco1,bench_decode_cycles,465
pchd-eco1,bench_decode_latency,699
pchd-eco1,bench_equalize_cycles,214
pchd-eco1,bench_idle_end_ns,50812
pchd-eco1,bench_idle_start_ns,812
pchd-eco1,bench_input_stall_cycles,0
pchd-eco1,cell_area_um2,633942
pchd-eco1,core_area_um2,1.8273e+06
pchd-eco1,die_area_um2,1.88755e+06
pchd-eco1,excepted_endpoints,9440
pchd-eco1,exceptions,26
pchd-eco1,hold_slack_ns,0.038906
pchd-eco1,max_delays_ns,7.299
pchd-eco1,period_ns,7.299
pchd-eco1,power_mw,9.44258
pchd-eco1,setup_slack_ns,0.095225
pchd-eco1,synth_cells,33567
pchd-eco1,timed_endpoints,28869
pchd-eco1,wire_length_um,2.09565e+06
pchd-eco2,bench_cycles,19729
pchd-eco2,bench_decode_cycles,465
pchd-eco2,bench_decode_latency,699
pchd-eco2,bench_equalize_cycles,214
pchd-eco2,bench_idle_end_ns,50812
pchd-eco2,bench_idle_start_ns,812
pchd-eco2,bench_input_stall_cycles,0
pchd-eco2,cell_area_um2,635680
pchd-eco2,core_area_um2,1.8273e+06
pchd-eco2,die_area_um2,1.88755e+06
pchd-eco2,excepted_endpoints,9462
pchd-eco2,exceptions,26
pchd-eco2,hold_slack_ns,0.038747
pchd-eco2,max_delays_ns,7.299
pchd-eco2,period_ns,7.299
pchd-eco2,power_mw,9.453
pchd-eco2,setup_slack_ns,0.143753
pchd-eco2,synth_cells,33936
pchd-eco2,timed_endpoints,28935
pchd-eco2,wire_length_um,2.12254e+06
pchd-eco3,bench_cycles,19729
pchd-eco3,bench_decode_cycles,465
pchd-eco3,bench_decode_latency,699
pchd-eco3,bench_equalize_cycles,214
pchd-eco3,bench_idle_end_ns,50812
pchd-eco3,bench_idle_start_ns,812
pchd-eco3,bench_input_stall_cycles,0
pchd-eco3,cell_area_um2,635680
pchd-eco3,core_area_um2,1.8273e+06
pchd-eco3,die_area_um2,1.88755e+06
pchd-eco3,excepted_endpoints,9462
pchd-eco3,exceptions,26
pchd-eco3,hold_slack_ns,0.038747
pchd-eco3,max_delays_ns,7.299
pchd-eco3,period_ns,7.299
pchd-eco3,power_mw,9.45298
pchd-eco3,setup_slack_ns,0.143753
pchd-eco3,synth_cells,33609
pchd-eco3,timed_endpoints,28937
pchd-eco3,wire_length_um,2.12249e+06
