name,figure,value
ddbp,bench_view_cycles,1042
ddbp,cell_area_um2,1989.82
ddbp,core_area_um2,126620
ddbp,die_area_um2,127449
ddbp,excepted_endpoints,0
ddbp,exceptions,4
ddbp,hold_slack_ns,0.012016
ddbp,period_ns,1.111
ddbp,power_mw,394.089
ddbp,setup_slack_ns,0
ddbp,synth_cells,10318
ddbp,timed_endpoints,11012
ddbp,wire_length_um,336581
ddbp_1g,bench_view_cycles,1042
ddbp_1g,cell_area_um2,2091.98
ddbp_1g,core_area_um2,126620
ddbp_1g,die_area_um2,127449
ddbp_1g,excepted_endpoints,0
ddbp_1g,exceptions,4
ddbp_1g,hold_slack_ns,0.005353
ddbp_1g,period_ns,1
ddbp_1g,power_mw,439.616
ddbp_1g,setup_slack_ns,0
ddbp_1g,synth_cells,10888
ddbp_1g,timed_endpoints,12264
ddbp_1g,wire_length_um,346557
ddbp_metal,bench_view_cycles,1042
ddbp_metal,cell_area_um2,1989.82
ddbp_metal,core_area_um2,126620
ddbp_metal,die_area_um2,127449
ddbp_metal,excepted_endpoints,0
ddbp_metal,exceptions,4
ddbp_metal,hold_slack_ns,0.012016
ddbp_metal,period_ns,1.111
ddbp_metal,power_mw,394.09
ddbp_metal,setup_slack_ns,0
ddbp_metal,synth_cells,10346
ddbp_metal,timed_endpoints,11014
ddbp_metal,wire_length_um,336741
ddbp_tile,bench_view_cycles,1042
ddbp_tile,cell_area_um2,3390.93
ddbp_tile,core_area_um2,8088.98
ddbp_tile,die_area_um2,8287.68
ddbp_tile,excepted_endpoints,0
ddbp_tile,exceptions,4
ddbp_tile,hold_slack_ns,0.00611
ddbp_tile,period_ns,1.111
ddbp_tile,power_mw,48.5381
ddbp_tile,setup_slack_ns,0.037548
ddbp_tile,synth_cells,20756
ddbp_tile,timed_endpoints,14154
ddbp_tile,wire_length_um,106095
ddbp_tile_1g,bench_view_cycles,1042
ddbp_tile_1g,cell_area_um2,3415.16
ddbp_tile_1g,core_area_um2,8088.98
ddbp_tile_1g,die_area_um2,8287.68
ddbp_tile_1g,excepted_endpoints,0
ddbp_tile_1g,exceptions,4
ddbp_tile_1g,hold_slack_ns,0.006486
ddbp_tile_1g,period_ns,1
ddbp_tile_1g,power_mw,54.0445
ddbp_tile_1g,setup_slack_ns,0.030362
ddbp_tile_1g,synth_cells,20756
ddbp_tile_1g,timed_endpoints,14154
ddbp_tile_1g,wire_length_um,106412
