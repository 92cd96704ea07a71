name,figure,value
payload_verifier,bench_throughput_gbps,256
payload_verifier,bench_verdict_latency_cycles,9
payload_verifier,cell_area_um2,5752.25
payload_verifier,core_area_um2,29879.9
payload_verifier,die_area_um2,31422.8
payload_verifier,excepted_endpoints,8
payload_verifier,exceptions,5
payload_verifier,hold_slack_ns,0.004632
payload_verifier,max_delays_ns,3
payload_verifier,period_ns,1
payload_verifier,power_mw,60.1185
payload_verifier,setup_slack_ns,0.035504
payload_verifier,synth_cells,29830
payload_verifier,timed_endpoints,30098
payload_verifier,wire_length_um,298435
payload_verifier_eco1,bench_throughput_gbps,256
payload_verifier_eco1,bench_verdict_latency_cycles,9
payload_verifier_eco1,cell_area_um2,5756.93
payload_verifier_eco1,core_area_um2,29879.9
payload_verifier_eco1,die_area_um2,31422.8
payload_verifier_eco1,excepted_endpoints,8
payload_verifier_eco1,exceptions,5
payload_verifier_eco1,hold_slack_ns,0.003591
payload_verifier_eco1,max_delays_ns,3
payload_verifier_eco1,period_ns,1
payload_verifier_eco1,power_mw,60.1223
payload_verifier_eco1,setup_slack_ns,0.033972
payload_verifier_eco1,synth_cells,29833
payload_verifier_eco1,timed_endpoints,30102
payload_verifier_eco1,wire_length_um,299248
payload_verifier_release12,bench_throughput_gbps,256
payload_verifier_release12,bench_verdict_latency_cycles,9
payload_verifier_release12,cell_area_um2,5568.25
payload_verifier_release12,core_area_um2,29879.9
payload_verifier_release12,die_area_um2,31422.8
payload_verifier_release12,excepted_endpoints,8
payload_verifier_release12,exceptions,5
payload_verifier_release12,hold_slack_ns,0.002541
payload_verifier_release12,max_delays_ns,3
payload_verifier_release12,period_ns,1
payload_verifier_release12,power_mw,60.0152
payload_verifier_release12,setup_slack_ns,0.032977
payload_verifier_release12,synth_cells,29833
payload_verifier_release12,timed_endpoints,30102
payload_verifier_release12,wire_length_um,294764
