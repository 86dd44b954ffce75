name,figure,value
fsc_partition,bench_ff_latency_cycles,10
fsc_partition,bench_mgates_per_s,480.02
fsc_partition,cell_area_um2,278852
fsc_partition,core_area_um2,1.45678e+06
fsc_partition,die_area_um2,1.50906e+06
fsc_partition,excepted_endpoints,0
fsc_partition,exceptions,4
fsc_partition,hold_slack_ns,0.081442
fsc_partition,period_ns,8.333
fsc_partition,power_mw,2.88867
fsc_partition,setup_slack_ns,0.136754
fsc_partition,synth_cells,10463
fsc_partition,timed_endpoints,12072
fsc_partition,wire_length_um,1.25581e+06
fsc_top,bench_ff_latency_cycles,10
fsc_top,bench_mgates_per_s,480.02
fsc_top,cell_area_um2,395929
fsc_top,core_area_um2,7.43142e+06
fsc_top,die_area_um2,7.54846e+06
fsc_top,excepted_endpoints,5342
fsc_top,exceptions,12
fsc_top,hold_slack_ns,0.079922
fsc_top,max_delays_ns,64.999
fsc_top,period_ns,8.333
fsc_top,power_mw,15.9011
fsc_top,setup_slack_ns,0.378111
fsc_top,synth_cells,18772
fsc_top,timed_endpoints,22722
fsc_top,wire_length_um,3.96074e+06
