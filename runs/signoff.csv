name,figure,value
churn_eac,bench_hit_latency_cycles,4
churn_eac,bench_hit_lookups_per_cycle,1
churn_eac,bench_replay_sends_per_cycle,1
churn_eac,cell_area_um2,6778.3
churn_eac,core_area_um2,16950.1
churn_eac,die_area_um2,18114.4
churn_eac,excepted_endpoints,1776
churn_eac,exceptions,15
churn_eac,hold_slack_ns,0.0086
churn_eac,max_delays_ns,16.176
churn_eac,period_ns,1.176
churn_eac,power_mw,55.3364
churn_eac,setup_slack_ns,0.081559
churn_eac,synth_cells,31402
churn_eac,timed_endpoints,42898
churn_eac,wire_length_um,340761
churn_eac_1ghz,bench_hit_latency_cycles,4
churn_eac_1ghz,bench_hit_lookups_per_cycle,1
churn_eac_1ghz,bench_replay_sends_per_cycle,1
churn_eac_1ghz,cell_area_um2,6784.91
churn_eac_1ghz,core_area_um2,16950.1
churn_eac_1ghz,die_area_um2,18114.4
churn_eac_1ghz,excepted_endpoints,1776
churn_eac_1ghz,exceptions,15
churn_eac_1ghz,hold_slack_ns,0.010582
churn_eac_1ghz,max_delays_ns,16
churn_eac_1ghz,period_ns,1
churn_eac_1ghz,power_mw,64.659
churn_eac_1ghz,setup_slack_ns,0.028428
churn_eac_1ghz,synth_cells,31335
churn_eac_1ghz,timed_endpoints,42902
churn_eac_1ghz,wire_length_um,330209
churn_eac_512,bench_hit_latency_cycles,4
churn_eac_512,bench_hit_lookups_per_cycle,1
churn_eac_512,bench_replay_sends_per_cycle,1
churn_eac_512,cell_area_um2,7444.18
churn_eac_512,core_area_um2,30435.3
churn_eac_512,die_area_um2,31979.2
churn_eac_512,excepted_endpoints,1776
churn_eac_512,exceptions,15
churn_eac_512,hold_slack_ns,0.00155
churn_eac_512,max_delays_ns,16.176
churn_eac_512,period_ns,1.176
churn_eac_512,power_mw,83.475
churn_eac_512,setup_slack_ns,0.110416
churn_eac_512,synth_cells,34947
churn_eac_512,timed_endpoints,46994
churn_eac_512,wire_length_um,404984
