name,figure,value
churn_eac,bench_hit_latency_cycles,4
churn_eac,bench_hit_lookups_per_cycle,1
churn_eac,bench_replay_sends_per_cycle,1
churn_eac,cell_area_um2,6551.07
churn_eac,core_area_um2,16950.1
churn_eac,die_area_um2,18114.4
churn_eac,excepted_endpoints,1776
churn_eac,exceptions,15
churn_eac,hold_slack_ns,0.0109
churn_eac,max_delays_ns,16.176
churn_eac,period_ns,1.176
churn_eac,power_mw,55.499
churn_eac,setup_slack_ns,0.094839
churn_eac,synth_cells,30200
churn_eac,timed_endpoints,42894
churn_eac,wire_length_um,303393
churn_eac_1ghz,bench_hit_latency_cycles,4
churn_eac_1ghz,bench_hit_lookups_per_cycle,1
churn_eac_1ghz,bench_replay_sends_per_cycle,1
churn_eac_1ghz,cell_area_um2,6608.85
churn_eac_1ghz,core_area_um2,16950.1
churn_eac_1ghz,die_area_um2,18114.4
churn_eac_1ghz,excepted_endpoints,1776
churn_eac_1ghz,exceptions,15
churn_eac_1ghz,hold_slack_ns,0.009156
churn_eac_1ghz,max_delays_ns,16
churn_eac_1ghz,period_ns,1
churn_eac_1ghz,power_mw,64.886
churn_eac_1ghz,setup_slack_ns,0.029356
churn_eac_1ghz,synth_cells,30694
churn_eac_1ghz,timed_endpoints,42886
churn_eac_1ghz,wire_length_um,310817
churn_eac_512,bench_hit_latency_cycles,4
churn_eac_512,bench_hit_lookups_per_cycle,1
churn_eac_512,bench_replay_sends_per_cycle,1
churn_eac_512,cell_area_um2,7295.85
churn_eac_512,core_area_um2,30435.3
churn_eac_512,die_area_um2,31979.2
churn_eac_512,excepted_endpoints,1776
churn_eac_512,exceptions,15
churn_eac_512,hold_slack_ns,0.011184
churn_eac_512,max_delays_ns,16.176
churn_eac_512,period_ns,1.176
churn_eac_512,power_mw,83.8812
churn_eac_512,setup_slack_ns,0.099949
churn_eac_512,synth_cells,33713
churn_eac_512,timed_endpoints,46978
churn_eac_512,wire_length_um,398247
