name,figure,value
ddbp,bench_view_cycles,1042
ddbp,cell_area_um2,1820.74
ddbp,core_area_um2,126620
ddbp,die_area_um2,127449
ddbp,excepted_endpoints,0
ddbp,exceptions,4
ddbp,hold_slack_ns,-0.056505
ddbp,period_ns,1.111
ddbp,power_mw,597.505
ddbp,setup_slack_ns,0.049774
ddbp,synth_cells,10557
ddbp,timed_endpoints,10898
ddbp,wire_length_um,327987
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
