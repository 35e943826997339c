name,figure,value
bfc_tile,bench_beam_latency_cycles,12
bfc_tile,bench_set_interval_cycles,4
bfc_tile,cell_area_um2,520101
bfc_tile,core_area_um2,742975
bfc_tile,die_area_um2,769480
bfc_tile,excepted_endpoints,0
bfc_tile,exceptions,2
bfc_tile,hold_slack_ns,0.088141
bfc_tile,period_ns,7.2727
bfc_tile,power_mw,16.4711
bfc_tile,setup_slack_ns,0.106772
bfc_tile,synth_cells,24004
bfc_tile,timed_endpoints,15898
bfc_tile,wire_length_um,1.29506e+06
bfc_top,bench_beam_latency_cycles,12
bfc_top,bench_set_interval_cycles,4
bfc_top,cell_area_um2,811766
bfc_top,core_area_um2,5.79923e+06
bfc_top,die_area_um2,5.8804e+06
bfc_top,excepted_endpoints,352
bfc_top,exceptions,18
bfc_top,hold_slack_ns,0.046436
bfc_top,max_delays_ns,17.2727
bfc_top,period_ns,7.2727
bfc_top,power_mw,133.172
bfc_top,setup_slack_ns,0.036735
bfc_top,synth_cells,31756
bfc_top,timed_endpoints,27787
bfc_top,wire_length_um,3.22278e+06
