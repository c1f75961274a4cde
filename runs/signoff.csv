name,figure,value
murrelet_pa,bench_dot_cycles,72
murrelet_pa,cell_area_um2,2528.35
murrelet_pa,core_area_um2,99069.6
murrelet_pa,die_area_um2,99821.2
murrelet_pa,excepted_endpoints,2627
murrelet_pa,exceptions,12
murrelet_pa,hold_slack_ns,0.0059
murrelet_pa,max_delays_ns,13.125
murrelet_pa,period_ns,0.9375
murrelet_pa,power_mw,96.4704
murrelet_pa,setup_slack_ns,0.007196
murrelet_pa,synth_cells,14250
murrelet_pa,timed_endpoints,10920
murrelet_pa,wire_length_um,397808
pa_tile,bench_dot_cycles,72
pa_tile,cell_area_um2,3659.06
pa_tile,core_area_um2,7082.73
pa_tile,die_area_um2,7450.96
pa_tile,excepted_endpoints,0
pa_tile,exceptions,2
pa_tile,hold_slack_ns,0.003657
pa_tile,period_ns,0.9375
pa_tile,power_mw,4.28169
pa_tile,setup_slack_ns,0.016307
pa_tile,synth_cells,25000
pa_tile,timed_endpoints,13332
pa_tile,wire_length_um,204099
