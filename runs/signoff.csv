name,figure,value
pa_tile,bench_dot_cycles,72
pa_tile,cell_area_um2,3646.18
pa_tile,core_area_um2,7799.89
pa_tile,die_area_um2,8186.09
pa_tile,excepted_endpoints,0
pa_tile,exceptions,2
pa_tile,hold_slack_ns,0.003657
pa_tile,period_ns,0.9375
pa_tile,power_mw,4.28169
pa_tile,setup_slack_ns,0.016307
pa_tile,synth_cells,25000
pa_tile,timed_endpoints,13332
pa_tile,wire_length_um,198377
