name,figure,value
crp_partition,bench_credit_latency_cycles,4
crp_partition,bench_raw_flits_per_100_sectors,125
crp_partition,bench_sector_latency_cycles,14
crp_partition,bench_sector_rate_pct,100
crp_partition,bench_workload_end_ns,2877
crp_partition,bench_workload_start_ns,150
crp_partition,cell_area_um2,3462.69
crp_partition,core_area_um2,7677.54
crp_partition,die_area_um2,8085.78
crp_partition,excepted_endpoints,0
crp_partition,exceptions,4
crp_partition,hold_slack_ns,0.004716
crp_partition,period_ns,0.909
crp_partition,power_mw,36.8287
crp_partition,setup_slack_ns,-4.1e-05
crp_partition,synth_cells,16681
crp_partition,timed_endpoints,20320
crp_partition,wire_length_um,141613
