name,figure,value
churn_eac,bench_hit_latency_cycles,4
churn_eac,bench_hit_lookups_per_cycle,1
churn_eac,bench_replay_sends_per_cycle,1
churn_eac,cell_area_um2,6435.73
churn_eac,core_area_um2,18958.8
churn_eac,die_area_um2,20184
churn_eac,excepted_endpoints,1776
churn_eac,exceptions,15
churn_eac,hold_slack_ns,0.007704
churn_eac,max_delays_ns,16.176
churn_eac,period_ns,1.176
churn_eac,power_mw,55.2769
churn_eac,setup_slack_ns,0.055721
churn_eac,synth_cells,29967
churn_eac,timed_endpoints,42678
churn_eac,wire_length_um,319313
churn_eac_1ghz,bench_hit_latency_cycles,4
churn_eac_1ghz,bench_hit_lookups_per_cycle,1
churn_eac_1ghz,bench_replay_sends_per_cycle,1
churn_eac_1ghz,cell_area_um2,6506.84
churn_eac_1ghz,core_area_um2,18958.8
churn_eac_1ghz,die_area_um2,20184
churn_eac_1ghz,excepted_endpoints,1776
churn_eac_1ghz,exceptions,15
churn_eac_1ghz,hold_slack_ns,0.00956
churn_eac_1ghz,max_delays_ns,16
churn_eac_1ghz,period_ns,1
churn_eac_1ghz,power_mw,65.164
churn_eac_1ghz,setup_slack_ns,0.029854
churn_eac_1ghz,synth_cells,30158
churn_eac_1ghz,timed_endpoints,42678
churn_eac_1ghz,wire_length_um,359041
churn_eac_1ghz_base,bench_hit_latency_cycles,4
churn_eac_1ghz_base,bench_hit_lookups_per_cycle,1
churn_eac_1ghz_base,bench_replay_sends_per_cycle,1
churn_eac_1ghz_base,cell_area_um2,6506.84
churn_eac_1ghz_base,core_area_um2,18958.8
churn_eac_1ghz_base,die_area_um2,20184
churn_eac_1ghz_base,excepted_endpoints,1760
churn_eac_1ghz_base,exceptions,15
churn_eac_1ghz_base,hold_slack_ns,0.009576
churn_eac_1ghz_base,max_delays_ns,16
churn_eac_1ghz_base,period_ns,1
churn_eac_1ghz_base,power_mw,65.1603
churn_eac_1ghz_base,setup_slack_ns,0.040444
churn_eac_1ghz_base,synth_cells,30263
churn_eac_1ghz_base,timed_endpoints,42670
churn_eac_1ghz_base,wire_length_um,357275
churn_eac_base,bench_hit_latency_cycles,4
churn_eac_base,bench_hit_lookups_per_cycle,1
churn_eac_base,bench_replay_sends_per_cycle,1
churn_eac_base,cell_area_um2,6435.73
churn_eac_base,core_area_um2,18958.8
churn_eac_base,die_area_um2,20184
churn_eac_base,excepted_endpoints,1760
churn_eac_base,exceptions,15
churn_eac_base,hold_slack_ns,0.007736
churn_eac_base,max_delays_ns,16.176
churn_eac_base,period_ns,1.176
churn_eac_base,power_mw,55.2731
churn_eac_base,setup_slack_ns,0.058996
churn_eac_base,synth_cells,30189
churn_eac_base,timed_endpoints,42670
churn_eac_base,wire_length_um,317778
