name,figure,value
churn_eac,bench_hit_latency_cycles,4
churn_eac,bench_hit_lookups_per_cycle,1
churn_eac,bench_replay_sends_per_cycle,1
churn_eac,cell_area_um2,6521.6
churn_eac,core_area_um2,16950.1
churn_eac,die_area_um2,18114.4
churn_eac,excepted_endpoints,1776
churn_eac,exceptions,15
churn_eac,hold_slack_ns,0.008669
churn_eac,max_delays_ns,16.176
churn_eac,period_ns,1.176
churn_eac,power_mw,55.407
churn_eac,setup_slack_ns,0.030748
churn_eac,synth_cells,29967
churn_eac,timed_endpoints,42774
churn_eac,wire_length_um,309053
churn_eac_1ghz,bench_hit_latency_cycles,4
churn_eac_1ghz,bench_hit_lookups_per_cycle,1
churn_eac_1ghz,bench_replay_sends_per_cycle,1
churn_eac_1ghz,cell_area_um2,6572.43
churn_eac_1ghz,core_area_um2,16950.1
churn_eac_1ghz,die_area_um2,18114.4
churn_eac_1ghz,excepted_endpoints,1776
churn_eac_1ghz,exceptions,15
churn_eac_1ghz,hold_slack_ns,0.010467
churn_eac_1ghz,max_delays_ns,16
churn_eac_1ghz,period_ns,1
churn_eac_1ghz,power_mw,64.92
churn_eac_1ghz,setup_slack_ns,0.028334
churn_eac_1ghz,synth_cells,30158
churn_eac_1ghz,timed_endpoints,42782
churn_eac_1ghz,wire_length_um,305833
churn_eac_512,bench_hit_latency_cycles,4
churn_eac_512,bench_hit_lookups_per_cycle,1
churn_eac_512,bench_replay_sends_per_cycle,1
churn_eac_512,cell_area_um2,7244.67
churn_eac_512,core_area_um2,30435.3
churn_eac_512,die_area_um2,31979.2
churn_eac_512,excepted_endpoints,1776
churn_eac_512,exceptions,15
churn_eac_512,hold_slack_ns,0.009409
churn_eac_512,max_delays_ns,16.176
churn_eac_512,period_ns,1.176
churn_eac_512,power_mw,83.4888
churn_eac_512,setup_slack_ns,0.068773
churn_eac_512,synth_cells,33882
churn_eac_512,timed_endpoints,46846
churn_eac_512,wire_length_um,382102
