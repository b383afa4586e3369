name,figure,value
psd_fit,bench_fit_cycles,846
psd_fit,bench_idle_end_ns,131217
psd_fit,bench_idle_start_ns,59329
psd_fit,bench_mac_lanes,2
psd_fit,bench_workload_end_ns,776307
psd_fit,bench_workload_start_ns,622103
psd_fit,cell_area_um2,1.42972e+06
psd_fit,core_area_um2,2.56865e+06
psd_fit,die_area_um2,2.58661e+06
psd_fit,excepted_endpoints,4
psd_fit,exceptions,7
psd_fit,hold_slack_ns,-0.008768
psd_fit,max_delays_ns,7.5
psd_fit,period_ns,7.5
psd_fit,power_mw,14.4467
psd_fit,setup_slack_ns,-0.010717
psd_fit,synth_cells,58917
psd_fit,timed_endpoints,44710
psd_fit,wire_length_um,5.25321e+06
psd_top,bench_fit_cycles,897
psd_top,bench_idle_end_ns,131217
psd_top,bench_idle_start_ns,59329
psd_top,bench_mac_lanes,2
psd_top,bench_workload_end_ns,734659
psd_top,bench_workload_start_ns,570853
psd_top,cell_area_um2,349753
psd_top,core_area_um2,9.58009e+06
psd_top,die_area_um2,9.61324e+06
psd_top,excepted_endpoints,450
psd_top,exceptions,15
psd_top,fit_cycles_at_two_lanes,897
psd_top,hold_slack_ns,0.136434
psd_top,max_delays_ns,7.5
psd_top,period_ns,7.5
psd_top,power_mw,44.6083
psd_top,setup_slack_ns,0.130029
psd_top,synth_cells,9655
psd_top,timed_endpoints,13312
psd_top,wire_length_um,1.99195e+06
