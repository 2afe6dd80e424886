name,figure,value
churn_eac,bench_hit_latency_cycles,4
churn_eac,bench_hit_lookups_per_cycle,1
churn_eac,bench_replay_sends_per_cycle,1
churn_eac,cell_area_um2,6332.28
churn_eac,core_area_um2,18958.8
churn_eac,die_area_um2,20184
churn_eac,excepted_endpoints,1744
churn_eac,exceptions,15
churn_eac,hold_slack_ns,0.010359
churn_eac,max_delays_ns,16.176
churn_eac,period_ns,1.176
churn_eac,power_mw,64.9805
churn_eac,setup_slack_ns,0.10297
churn_eac,synth_cells,29829
churn_eac,timed_endpoints,42514
churn_eac,wire_length_um,325226
