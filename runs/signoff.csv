name,figure,value
mg_evb,aspect_ratio,1.19863
mg_evb,bench_dropped_hits,0
mg_evb,bench_hits_per_kcycle,1981
mg_evb,bench_stall_cycles,0
mg_evb,cell_area_um2,785261
mg_evb,core_area_um2,6.11363e+06
mg_evb,die_area_um2,6.16813e+06
mg_evb,excepted_endpoints,2824
mg_evb,exceptions,30
mg_evb,hold_slack_ns,0.022467
mg_evb,max_delays_ns,11.356
mg_evb,period_ns,13.333
mg_evb,power_mw,132.33
mg_evb,setup_slack_ns,0.820082
mg_evb,synth_cells,57653
mg_evb,timed_endpoints,86212
mg_evb,wire_length_um,4.29152e+06
