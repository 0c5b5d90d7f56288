name,figure,value
dqm,bench_full_flit_pct,100
dqm,bench_uncontended_latency_cycles,12
dqm,bench_workload_end_ns,2747.2
dqm,bench_workload_start_ns,525.2
dqm,cell_area_um2,5541
dqm,core_area_um2,82761.5
dqm,die_area_um2,84176.7
dqm,excepted_endpoints,5744
dqm,exceptions,27
dqm,hold_slack_ns,0.008137
dqm,max_delays_ns,1.111
dqm,multicycles,-1
dqm,period_ns,1.111
dqm,power_mw,137.076
dqm,setup_slack_ns,0
dqm,synth_cells,30480
dqm,timed_endpoints,19965
dqm,wire_length_um,790454
dqm_eco1,bench_full_flit_pct,100
dqm_eco1,bench_uncontended_latency_cycles,12
dqm_eco1,bench_workload_end_ns,2747.2
dqm_eco1,bench_workload_start_ns,525.2
dqm_eco1,cell_area_um2,5546.23
dqm_eco1,core_area_um2,82761.5
dqm_eco1,die_area_um2,84176.7
dqm_eco1,excepted_endpoints,5810
dqm_eco1,exceptions,27
dqm_eco1,hold_slack_ns,0.008137
dqm_eco1,max_delays_ns,1.111
dqm_eco1,multicycles,-1
dqm_eco1,period_ns,1.111
dqm_eco1,power_mw,137.077
dqm_eco1,setup_slack_ns,0
dqm_eco1,synth_cells,30559
dqm_eco1,timed_endpoints,19965
dqm_eco1,wire_length_um,790813
dqm_lane,bench_full_flit_pct,100
dqm_lane,bench_uncontended_latency_cycles,12
dqm_lane,bench_workload_end_ns,2747.2
dqm_lane,bench_workload_start_ns,525.2
dqm_lane,cell_area_um2,3060.15
dqm_lane,core_area_um2,4776.41
dqm_lane,die_area_um2,4936.2
dqm_lane,die_aspect,2
dqm_lane,excepted_endpoints,5324
dqm_lane,exceptions,17
dqm_lane,hold_slack_ns,0.004351
dqm_lane,max_delays_ns,1.111
dqm_lane,multicycles,-1
dqm_lane,period_ns,1.111
dqm_lane,power_mw,4.88192
dqm_lane,setup_slack_ns,0.015608
dqm_lane,synth_cells,15466
dqm_lane,timed_endpoints,21525
dqm_lane,wire_length_um,91670.5
