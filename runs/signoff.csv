name,figure,value
ddbp,bench_view_cycles,1042
ddbp,cell_area_um2,1824.86
ddbp,core_area_um2,126620
ddbp,die_area_um2,127449
ddbp,excepted_endpoints,0
ddbp,exceptions,4
ddbp,hold_slack_ns,0.003877
ddbp,period_ns,1.111
ddbp,power_mw,597.495
ddbp,setup_slack_ns,0.05469
ddbp,synth_cells,10557
ddbp,timed_endpoints,10898
ddbp,wire_length_um,327798
ddbp_kit,bench_view_cycles,1042
ddbp_kit,cell_area_um2,1835.58
ddbp_kit,core_area_um2,126620
ddbp_kit,die_area_um2,127449
ddbp_kit,excepted_endpoints,0
ddbp_kit,exceptions,4
ddbp_kit,hold_slack_ns,0.005262
ddbp_kit,period_ns,1.111
ddbp_kit,power_mw,598.049
ddbp_kit,setup_slack_ns,0.039631
ddbp_kit,synth_cells,10557
ddbp_kit,timed_endpoints,10898
ddbp_kit,wire_length_um,327481
ddbp_tile,bench_view_cycles,1042
ddbp_tile,cell_area_um2,3319.84
ddbp_tile,core_area_um2,8088.98
ddbp_tile,die_area_um2,8287.68
ddbp_tile,excepted_endpoints,0
ddbp_tile,exceptions,4
ddbp_tile,hold_slack_ns,0.005681
ddbp_tile,period_ns,1.111
ddbp_tile,power_mw,74.0121
ddbp_tile,setup_slack_ns,0.072757
ddbp_tile,synth_cells,20797
ddbp_tile,timed_endpoints,14806
ddbp_tile,wire_length_um,102879
ddbp_tile_kit,bench_view_cycles,1042
ddbp_tile_kit,cell_area_um2,3319.05
ddbp_tile_kit,core_area_um2,8088.98
ddbp_tile_kit,die_area_um2,8287.68
ddbp_tile_kit,excepted_endpoints,0
ddbp_tile_kit,exceptions,4
ddbp_tile_kit,hold_slack_ns,0.006321
ddbp_tile_kit,period_ns,1.111
ddbp_tile_kit,power_mw,74.072
ddbp_tile_kit,setup_slack_ns,0.058087
ddbp_tile_kit,synth_cells,20797
ddbp_tile_kit,timed_endpoints,14806
ddbp_tile_kit,wire_length_um,102883
