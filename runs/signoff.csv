name,figure,value
fsc_partition,bench_ff_latency_cycles,10
fsc_partition,bench_mgates_per_s,480.02
fsc_partition,cell_area_um2,261930
fsc_partition,core_area_um2,1.45678e+06
fsc_partition,die_area_um2,1.50906e+06
fsc_partition,excepted_endpoints,0
fsc_partition,exceptions,4
fsc_partition,hold_slack_ns,0.039646
fsc_partition,period_ns,8.333
fsc_partition,power_mw,8.72592
fsc_partition,setup_slack_ns,0.190816
fsc_partition,synth_cells,9309
fsc_partition,timed_endpoints,11986
fsc_partition,wire_length_um,1.17422e+06
fsc_partition_eco1,bench_ff_latency_cycles,10
fsc_partition_eco1,bench_mgates_per_s,480.02
fsc_partition_eco1,cell_area_um2,261930
fsc_partition_eco1,core_area_um2,1.45678e+06
fsc_partition_eco1,die_area_um2,1.50906e+06
fsc_partition_eco1,excepted_endpoints,0
fsc_partition_eco1,exceptions,4
fsc_partition_eco1,hold_slack_ns,0.039594
fsc_partition_eco1,period_ns,8.333
fsc_partition_eco1,power_mw,8.73247
fsc_partition_eco1,setup_slack_ns,0.190818
fsc_partition_eco1,synth_cells,9347
fsc_partition_eco1,timed_endpoints,11992
fsc_partition_eco1,wire_length_um,1.17499e+06
fsc_top,bench_ff_latency_cycles,10
fsc_top,bench_mgates_per_s,480.02
fsc_top,cell_area_um2,393424
fsc_top,core_area_um2,7.43142e+06
fsc_top,die_area_um2,7.54846e+06
fsc_top,excepted_endpoints,5342
fsc_top,exceptions,12
fsc_top,hold_slack_ns,0.096709
fsc_top,max_delays_ns,64.999
fsc_top,period_ns,8.333
fsc_top,power_mw,45.2858
fsc_top,setup_slack_ns,0.192458
fsc_top,synth_cells,18494
fsc_top,timed_endpoints,22650
fsc_top,wire_length_um,3.83494e+06
fsc_top_eco1,bench_ff_latency_cycles,10
fsc_top_eco1,bench_mgates_per_s,480.02
fsc_top_eco1,cell_area_um2,393424
fsc_top_eco1,core_area_um2,7.43142e+06
fsc_top_eco1,die_area_um2,7.54846e+06
fsc_top_eco1,excepted_endpoints,5342
fsc_top_eco1,exceptions,12
fsc_top_eco1,hold_slack_ns,0.096709
fsc_top_eco1,max_delays_ns,64.999
fsc_top_eco1,period_ns,8.333
fsc_top_eco1,power_mw,45.3124
fsc_top_eco1,setup_slack_ns,0.192458
fsc_top_eco1,synth_cells,18465
fsc_top_eco1,timed_endpoints,22650
fsc_top_eco1,wire_length_um,3.83544e+06
