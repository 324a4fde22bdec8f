name,figure,value
ddbp_tile,bench_view_cycles,1042
ddbp_tile,cell_area_um2,3326.16
ddbp_tile,core_area_um2,8088.98
ddbp_tile,die_area_um2,8287.68
ddbp_tile,excepted_endpoints,0
ddbp_tile,exceptions,4
ddbp_tile,hold_slack_ns,0.005133
ddbp_tile,period_ns,1.111
ddbp_tile,power_mw,74.0078
ddbp_tile,setup_slack_ns,0.058476
ddbp_tile,synth_cells,20797
ddbp_tile,timed_endpoints,14806
ddbp_tile,wire_length_um,103036
