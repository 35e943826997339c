name,figure,value
bfc_tile,bench_beam_latency_cycles,12
bfc_tile,bench_set_interval_cycles,4
bfc_tile,cell_area_um2,539993
bfc_tile,core_area_um2,735186
bfc_tile,die_area_um2,761553
bfc_tile,excepted_endpoints,0
bfc_tile,exceptions,2
bfc_tile,hold_slack_ns,0.036471
bfc_tile,period_ns,7.2727
bfc_tile,power_mw,16.1079
bfc_tile,setup_slack_ns,-0.43256
bfc_tile,synth_cells,29024
bfc_tile,timed_endpoints,15130
bfc_tile,wire_length_um,1.3827e+06
