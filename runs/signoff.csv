name,figure,value
bfc_tile,bench_beam_latency_cycles,12
bfc_tile,bench_set_interval_cycles,4
bfc_tile,cell_area_um2,521023
bfc_tile,core_area_um2,754500
bfc_tile,die_area_um2,781208
bfc_tile,excepted_endpoints,0
bfc_tile,exceptions,2
bfc_tile,hold_slack_ns,0.01314
bfc_tile,period_ns,7.2727
bfc_tile,power_mw,16.5216
bfc_tile,setup_slack_ns,-0.027417
bfc_tile,synth_cells,28370
bfc_tile,timed_endpoints,15898
bfc_tile,wire_length_um,1.32745e+06
