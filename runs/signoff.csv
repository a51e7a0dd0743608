name,figure,value
port_sched,bench_bucket_rate_min_mcps,390.625
port_sched,bench_busy_bank_other_port_mcps,293.069
port_sched,bench_cycles,8796
port_sched,bench_dep_rate_128_byte_min_mcps,390.625
port_sched,bench_dep_rate_min_mcps,390.625
port_sched,bench_lone_flow_rate_mcps,49.527
port_sched,bench_onebank_rate_min_mcps,200.649
port_sched,cell_area_um2,12122.6
port_sched,core_area_um2,24905
port_sched,die_area_um2,25815.7
port_sched,excepted_endpoints,276
port_sched,exceptions,12
port_sched,hold_slack_ns,0.005804
port_sched,max_delays_ns,13.81
port_sched,period_ns,1.25
port_sched,power_mw,38.0655
port_sched,setup_slack_ns,0.005914
port_sched,synth_cells,86346
port_sched,timed_endpoints,47490
port_sched,wire_length_um,535671
suwannee_tm,bench_bucket_rate_min_mcps,390.625
suwannee_tm,bench_busy_bank_other_port_mcps,293.069
suwannee_tm,bench_cycles,8796
suwannee_tm,bench_dep_rate_128_byte_min_mcps,390.625
suwannee_tm,bench_dep_rate_min_mcps,390.625
suwannee_tm,bench_lone_flow_rate_mcps,49.527
suwannee_tm,bench_onebank_rate_min_mcps,200.649
suwannee_tm,cell_area_um2,14718
suwannee_tm,core_area_um2,329095
suwannee_tm,die_area_um2,333320
suwannee_tm,excepted_endpoints,928
suwannee_tm,exceptions,14
suwannee_tm,hold_slack_ns,-0.013581
suwannee_tm,max_delays_ns,16.31
suwannee_tm,period_ns,1.25
suwannee_tm,power_mw,375.984
suwannee_tm,setup_slack_ns,-0.002182
suwannee_tm,synth_cells,71341
suwannee_tm,timed_endpoints,71056
suwannee_tm,wire_length_um,1.53142e+06
