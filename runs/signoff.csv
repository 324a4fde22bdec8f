name,figure,value
ddbp,bench_view_cycles,1042
ddbp,cell_area_um2,2084.59
ddbp,core_area_um2,126620
ddbp,die_area_um2,127449
ddbp,excepted_endpoints,0
ddbp,exceptions,4
ddbp,hold_slack_ns,0.009224
ddbp,period_ns,1.111
ddbp,power_mw,393.052
ddbp,setup_slack_ns,0
ddbp,synth_cells,10557
ddbp,timed_endpoints,10898
ddbp,wire_length_um,335640
ddbp_tile,bench_view_cycles,1042
ddbp_tile,cell_area_um2,3348.73
ddbp_tile,core_area_um2,8088.98
ddbp_tile,die_area_um2,8287.68
ddbp_tile,excepted_endpoints,0
ddbp_tile,exceptions,4
ddbp_tile,hold_slack_ns,0.001169
ddbp_tile,period_ns,1.111
ddbp_tile,power_mw,48.4209
ddbp_tile,setup_slack_ns,0.041966
ddbp_tile,synth_cells,20756
ddbp_tile,timed_endpoints,14094
ddbp_tile,wire_length_um,105288
