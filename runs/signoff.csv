name,figure,value
psd_fit,bench_fit_cycles,690
psd_fit,bench_idle_end_ns,131217
psd_fit,bench_idle_start_ns,59329
psd_fit,bench_mac_lanes,2
psd_fit,bench_workload_end_ns,702499
psd_fit,bench_workload_start_ns,570853
psd_fit,cell_area_um2,886507
psd_fit,core_area_um2,1.83109e+06
psd_fit,die_area_um2,1.84688e+06
psd_fit,excepted_endpoints,6
psd_fit,exceptions,7
psd_fit,hold_slack_ns,-0.004494
psd_fit,max_delays_ns,7.5
psd_fit,period_ns,7.5
psd_fit,power_mw,10.257
psd_fit,setup_slack_ns,-1.20843
psd_fit,synth_cells,38424
psd_fit,timed_endpoints,30637
psd_fit,wire_length_um,3.16537e+06
