name,figure,value
churn_eac,bench_hit_latency_cycles,4
churn_eac,bench_hit_lookups_per_cycle,1
churn_eac,bench_replay_sends_per_cycle,1
churn_eac,cell_area_um2,6331.32
churn_eac,core_area_um2,18958.8
churn_eac,die_area_um2,20184
churn_eac,excepted_endpoints,1744
churn_eac,exceptions,15
churn_eac,hold_slack_ns,0.008908
churn_eac,max_delays_ns,16.176
churn_eac,period_ns,1.176
churn_eac,power_mw,64.8669
churn_eac,setup_slack_ns,0.087027
churn_eac,synth_cells,29926
churn_eac,timed_endpoints,42526
churn_eac,wire_length_um,313724
churn_eac_1ghz,bench_hit_latency_cycles,4
churn_eac_1ghz,bench_hit_lookups_per_cycle,1
churn_eac_1ghz,bench_replay_sends_per_cycle,1
churn_eac_1ghz,cell_area_um2,6384.87
churn_eac_1ghz,core_area_um2,18958.8
churn_eac_1ghz,die_area_um2,20184
churn_eac_1ghz,excepted_endpoints,1744
churn_eac_1ghz,exceptions,15
churn_eac_1ghz,hold_slack_ns,0.009873
churn_eac_1ghz,max_delays_ns,16
churn_eac_1ghz,period_ns,1
churn_eac_1ghz,power_mw,76.4405
churn_eac_1ghz,setup_slack_ns,0.057478
churn_eac_1ghz,synth_cells,30007
churn_eac_1ghz,timed_endpoints,42526
churn_eac_1ghz,wire_length_um,324236
