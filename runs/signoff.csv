name,figure,value
crp_partition,bench_credit_latency_cycles,4
crp_partition,bench_raw_flits_per_100_sectors,125
crp_partition,bench_sector_latency_cycles,14
crp_partition,bench_sector_rate_pct,100
crp_partition,bench_workload_end_ns,2877
crp_partition,bench_workload_start_ns,150
crp_partition,cell_area_um2,3469.19
crp_partition,core_area_um2,7681.4
crp_partition,die_area_um2,8089.41
crp_partition,excepted_endpoints,0
crp_partition,exceptions,4
crp_partition,hold_slack_ns,0.00702
crp_partition,period_ns,0.909
crp_partition,power_mw,36.8634
crp_partition,setup_slack_ns,0.026581
crp_partition,synth_cells,16962
crp_partition,timed_endpoints,20352
crp_partition,wire_length_um,139018
crp_top,bench_credit_latency_cycles,4
crp_top,bench_raw_flits_per_100_sectors,125
crp_top,bench_sector_latency_cycles,14
crp_top,bench_sector_rate_pct,100
crp_top,bench_workload_end_ns,2877
crp_top,bench_workload_start_ns,150
crp_top,cell_area_um2,2610.45
crp_top,core_area_um2,111128
crp_top,die_area_um2,112880
crp_top,excepted_endpoints,2000
crp_top,exceptions,16
crp_top,hold_slack_ns,0.007447
crp_top,max_delays_ns,0.909
crp_top,period_ns,0.909
crp_top,power_mw,303.536
crp_top,setup_slack_ns,0.014423
crp_top,synth_cells,13937
crp_top,timed_endpoints,14797
crp_top,wire_length_um,654196
