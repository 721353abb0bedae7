name,figure,value
mg_evb,aspect_ratio,1.19863
mg_evb,bench_dropped_hits,0
mg_evb,bench_hits_per_kcycle,1981
mg_evb,bench_stall_cycles,0
mg_evb,cell_area_um2,770294
mg_evb,core_area_um2,6.11363e+06
mg_evb,die_area_um2,6.16813e+06
mg_evb,excepted_endpoints,2746
mg_evb,exceptions,30
mg_evb,hold_slack_ns,0.018888
mg_evb,max_delays_ns,11.356
mg_evb,period_ns,13.333
mg_evb,power_mw,128.974
mg_evb,setup_slack_ns,1.50956
mg_evb,synth_cells,57737
mg_evb,timed_endpoints,85918
mg_evb,wire_length_um,4.1767e+06
