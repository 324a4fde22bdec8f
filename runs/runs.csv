run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,record
tile-place-1,79c9e93,ddbp_tile,3_place,-19.2,,,,,,,tile-trial-placement.rst
tile-place-2,d516463,ddbp_tile,3_place,82.3,0,,,,20463,4385.3,tile-trial-placement.rst
tile-place-2-abc,d516463,ddbp_tile,3_place,77.4,0,,,,,4388.8,tile-trial-placement.rst
tile-cts-1,bbe299f,ddbp_tile,4_cts,-13.1,-2586.6,-237.4,,,24052,,tile-stock-clock-tree.rst
tile-cts-2,d3afd84,ddbp_tile,4_cts,8.5,0,9.8,,,26011,3354,tile-lanes-sizing.rst
top-place-1,09512f6,ddbp,3_place,-21.0,-30.8,,,,10630,1372.1,top-trial-placement.rst
top-place-2,9ec803e,ddbp,3_place,-25.9,-37.6,,,,10868,1410.3,top-trial-placement.rst
tile-route-1,28e1916,ddbp_tile,5_1_grt,,,,0,,,,tile-first-route.rst
tile-route-2,a862442,ddbp_tile,5_2_route,,,,0,2831,,,tile-first-route.rst
top-cts-trial,e5ec06d,ddbp,4_cts,-91.1,-518.4,10.5,,,14697,1593,top-clock-tree.rst
tile-route-3,7a7b72b,ddbp_tile,6_final,58.5,0,5.1,0,0,24388,3326.2,signoff-first-pass.rst
top-route-1,c997c5c,ddbp,6_final,53.0,,-3.8,0,0,13120,,signoff-first-pass.rst
tile-route-4,4bb670c,ddbp_tile,6_final,72.8,0,5.7,0,0,24286,3319.8,signoff-second-pass.rst
top-route-2,4bb670c,ddbp,6_final,49.8,,-56.5,0,0,12858,1820.7,signoff-second-pass.rst
top-eco-1,aa01ffa,ddbp,eco 6_final,50.5,,4.6,,,,,signoff-second-pass.rst
tile-kit-eco-1,b2eeba6,ddbp_tile,kit 6_final,58.1,0,6.3,,0,24286,3319.0,kit-eco.rst
eco-tile-1,de0c249,ddbp_tile,eco 6_final,58.5,,5.3,,0,24388,3326.2,eco-stage.rst
eco-top-1,de0c249,ddbp,eco 6_final,60.6,,6.5,,0,13160,1811.6,eco-stage.rst
tile-route-5,1f2bf95,ddbp_tile,6_final,72.8,0,5.7,0,0,24286,3319.8,signoff-third-pass.rst
tile-kit-eco-2,a222ca0,ddbp_tile,kit 6_final,58.1,0,6.3,,0,24286,3319.0,signoff-third-pass.rst
top-route-3,1f2bf95,ddbp,6_final,54.9,,-54.0,0,,,,signoff-third-pass.rst
top-eco-2,a222ca0,ddbp,eco 6_final,54.7,0,3.9,,0,12884,1824.9,signoff-third-pass.rst
top-kit-eco-1,a222ca0,ddbp,kit 6_final,39.6,,5.3,,0,12922,1835.6,signoff-third-pass.rst
release-tile,3240e16,ddbp_tile,6_final,72.8,0,5.7,0,0,24286,3319.8,release-1.0.rst
release-tile-kit,3240e16,ddbp_tile,kit 6_final,58.1,0,6.3,,0,24286,3319.0,release-1.0.rst
release-top,3240e16,ddbp,eco 6_final,54.7,0,3.9,,0,12884,1824.9,release-1.0.rst
release-top-kit,3240e16,ddbp,kit 6_final,39.6,,5.3,,0,12922,1835.6,release-1.0.rst
tile-1.1-build,8528cba,ddbp_tile,6_final,42.0,0,1.2,0,0,24645,3348.7,release-1.1-build.rst
top-1.1-first,d0ebc00,ddbp,6_final,-37.4,,-23.3,0,0,,,release-1.1-build.rst
top-1.1-eco,ad70728,ddbp,eco 6_final,0.0,,4.3,0,0,14615,2071.6,release-1.1-build.rst
release-1.1-run1-tile,437fb08,ddbp_tile,6_final,42.0,0,1.2,0,0,24645,3348.7,release-1.1.rst
top-1.1-third,13bcff8,ddbp,6_final,0.0,,-41.1,0,0,,,release-1.1-build.rst
top-1.1-third-eco,3d36704,ddbp,eco 6_1_fill (hold margin 5),0.0,,-1.9,0,0,,,release-1.1-build.rst
top-1.1-third-eco12,3d36704,ddbp,eco 6_final (hold margin 12),0.0,,9.2,0,0,14817,2084.6,release-1.1-build.rst
release-1.1-run2-tile,9cca2c0,ddbp_tile,6_final,42.0,0,1.2,0,0,24645,3348.7,release-1.1.rst
release-1.1-run2-top,9cca2c0,ddbp,eco 6_final,0.0,,9.2,0,0,14817,2084.6,release-1.1.rst
top-1.2-place-1,c901ef6,ddbp,3_3_place_gp,,,,,,,,release-1.2-build.rst
tile-1.2-first,c901ef6,ddbp_tile,6_final,37.5,0,6.1,0,0,25028,3390.9,release-1.2-build.rst
top-1.2-first,6a25a40,ddbp,6_final,0.0,,-19.2,0,0,14055,1966.2,release-1.2-build.rst
top-1.2-first-eco,6a25a40,ddbp,eco 6_final (hold margin 12),0.0,,12.0,0,0,14272,1989.8,release-1.2-build.rst
release-1.2-tile,d85c6ea,ddbp_tile,6_final,37.5,0,6.1,0,0,25028,3390.9,release-1.2.rst
release-1.2-top,d85c6ea,ddbp,eco 6_final,0.0,,12.0,0,0,14272,1989.8,release-1.2.rst
top-1.3-first-metal,4aa8db5,ddbp,metal 6_final,0.0,,12.0,0,0,14272,1989.8,release-1.3-build.rst
release-1.3-tile,2e7155a,ddbp_tile,6_final,37.5,0,6.1,0,0,25028,3390.9,release-1.3.rst
release-1.3-top-base,2e7155a,ddbp,eco 6_final,0.0,,12.0,0,0,14272,1989.8,release-1.3.rst
release-1.3-top-metal,2e7155a,ddbp,metal 6_final,0.0,,12.0,0,0,14272,1989.8,release-1.3.rst
tile1g-place-1,6865836,ddbp_tile_1g,3_place,-10.2,-10.2,,,,22149,4728,grade-trial-placement.rst
tile1g-cts-1,6865836,ddbp_tile_1g,4_cts,0.8,0,9.8,,,26035,,grade-trial-placement.rst
tile1g-route-1,6865836,ddbp_tile_1g,6_final,1.8,0,6.0,,0,,,grade-trial-placement.rst
top1g-place-1,6865836,ddbp_1g,3_place,51.5,0,,,,,,grade-trial-placement.rst
top1g-place-2,5eff8d7,ddbp_1g,3_place,51.7,0,,,,13267,1905.1,grade-trial-placement.rst
top1g-cts-2,e690367,ddbp_1g,4_cts,-12.6,-48.2,,,,,,grade-trial-placement.rst
top1g-attempt-2,d70cc91,ddbp_1g,5_1_grt,26.1,0,,0,,13134,1860.6,grade-trial-placement.rst
first-1.4-tile,06b1b95,ddbp_tile_1g,6_final,30.4,0,6.5,0,0,25230,3415.2,release-1.4-build.rst
first-1.4-top,e690367,ddbp_1g,eco 6_final,0.0,,5.4,0,0,14754,2092.0,release-1.4-build.rst
release-1.4-tile,22dd732,ddbp_tile_1g,6_final,30.4,0,6.5,0,0,25230,3415.2,release-1.4.rst
release-1.4-top,22dd732,ddbp_1g,eco 6_final,0.0,,5.4,0,0,14754,2092.0,release-1.4.rst
