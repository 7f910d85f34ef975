name,figure,value
wme_lane,bench_add_latency_cycles,10
wme_lane,bench_results_per_kcycle,4000
wme_lane,cell_area_um2,3249.39
wme_lane,core_area_um2,8745.81
wme_lane,die_area_um2,9172.13
wme_lane,excepted_endpoints,0
wme_lane,exceptions,2
wme_lane,hold_slack_ns,0.00364
wme_lane,period_ns,1.0667
wme_lane,power_mw,23.7697
wme_lane,setup_slack_ns,0.000762
wme_lane,synth_cells,24428
wme_lane,timed_endpoints,9242
wme_lane,wire_length_um,152525
wme_top,bench_add_latency_cycles,10
wme_top,bench_results_per_kcycle,4000
wme_top,cell_area_um2,4361.68
wme_top,core_area_um2,50867.2
wme_top,die_area_um2,51914.2
wme_top,excepted_endpoints,110
wme_top,exceptions,17
wme_top,hold_slack_ns,0.001686
wme_top,max_delays_ns,1.0667
wme_top,period_ns,6.4
wme_top,power_mw,125.017
wme_top,setup_slack_ns,0.001537
wme_top,synth_cells,21467
wme_top,timed_endpoints,33710
wme_top,wire_length_um,373922
