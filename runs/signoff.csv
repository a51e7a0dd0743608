name,figure,value
port_sched,bench_bucket_rate_min_mcps,390.625
port_sched,bench_cycles,4916
port_sched,bench_dep_rate_min_mcps,390.625
port_sched,bench_lone_flow_rate_mcps,49.629
port_sched,bench_onebank_rate_min_mcps,218.494
port_sched,cell_area_um2,10698.2
port_sched,core_area_um2,24905
port_sched,die_area_um2,25815.7
port_sched,excepted_endpoints,276
port_sched,exceptions,12
port_sched,hold_slack_ns,-0.01711
port_sched,max_delays_ns,13.81
port_sched,period_ns,1.25
port_sched,power_mw,35.65
port_sched,setup_slack_ns,-0.164027
port_sched,synth_cells,70646
port_sched,timed_endpoints,44468
port_sched,wire_length_um,477839
