name,figure,value
murrelet_pa,bench_dot_cycles,72
murrelet_pa,cell_area_um2,2496.07
murrelet_pa,core_area_um2,99069.6
murrelet_pa,die_area_um2,99821.2
murrelet_pa,excepted_endpoints,2615
murrelet_pa,exceptions,12
murrelet_pa,hold_slack_ns,0.003834
murrelet_pa,max_delays_ns,13.125
murrelet_pa,period_ns,0.9375
murrelet_pa,power_mw,96.3313
murrelet_pa,setup_slack_ns,0.005881
murrelet_pa,synth_cells,14350
murrelet_pa,timed_endpoints,10908
murrelet_pa,wire_length_um,397277
pa_tile,bench_dot_cycles,72
pa_tile,cell_area_um2,3659.65
pa_tile,core_area_um2,7082.73
pa_tile,die_area_um2,7450.96
pa_tile,excepted_endpoints,0
pa_tile,exceptions,2
pa_tile,hold_slack_ns,0.002779
pa_tile,period_ns,0.9375
pa_tile,power_mw,4.32553
pa_tile,setup_slack_ns,0.015039
pa_tile,synth_cells,25000
pa_tile,timed_endpoints,13332
pa_tile,wire_length_um,204148
