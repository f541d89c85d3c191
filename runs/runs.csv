run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
rqn_tile_trial_rtl0,rqn_tile,3_place,-13.6,-44.2,,not routed,not run,3562,
rqn_tile_trial,rqn_tile,3_place,0.0,0.0,12.2,not routed,not run,3607,21696
rqn_tile_cts_first,rqn_tile,4_cts,-23.2,-9424.9,-8.5,not routed,not run,3826,23686
warbler_rqn_trial,warbler_rqn,3_place,0.0,0.0,,not routed,not run,16094,150536
warbler_rqn_trial,warbler_rqn,3_2_route_trial,-27.4,-117.3,,0,not run,16094,150536
rqn_tile_cts_depth4,rqn_tile,4_cts,-45.1,-49564.1,1.0,not routed,not run,4316,26002
rqn_tile_cts_lvt_clones,rqn_tile,4_cts,-30.3,-10215.6,0.8,not routed,not run,4409,26526
rqn_tile_route_first,rqn_tile,6_final,-25.6,-1114.0,0.3,0,0,4399,25382
rqn_tile_route_edge_strip,rqn_tile,5_1_grt,,,,GRT-0116 (39% of die over capacity),not run,,
rqn_tile_route_sized_flops,rqn_tile,6_final,-13.1,-1079.0,-0.4,0,not run,,
rqn_tile_full,rqn_tile,6_final,-23.9,-3833.0,-0.5,0,0,4421,25564
rqn_tile_link_budget_trial,rqn_tile,6_final,-17.0,-3168.0,-0.5,0,not run,,
warbler_rqn_link_layers,warbler_rqn,3_place,0.0,0.0,,not routed,not run,,157209
warbler_rqn_repeaters,warbler_rqn,3_3_place,0.0,0.0,34.4,not routed,not run,16043,110963
warbler_rqn_route_layers,warbler_rqn,5_4_route,-367.1,-115338.9,5.6,12,822263,16327,126306
warbler_rqn_full,warbler_rqn,6_1_final,-0.2,-0.2,9.7,0,0,16626,122299
warbler_rqn_layout2,warbler_rqn,6_1_final,-0.1,-0.1,8.2,0,0,19251,147522
warbler_rqn_layout3,warbler_rqn,6_1_final,0.0,0.0,8.1,0,0,17962,135591
rqn_tile_hold_budget,rqn_tile,6_final,-9.4,-107.3,0.6,0,not run,,
rqn_tile_eco_ss,rqn_tile,6_final,-7.2,-48.2,-1.4,0,not run,,
rqn_tile_eco_outputs_out,rqn_tile,6_final,-4.8,-9.6,4.6,0,not run,,
rqn_tile_eco_lvt_heads,rqn_tile,6_final,-4.9,-10.0,4.6,0,not run,,
rqn_tile_eco_area_price,rqn_tile,6_final,-5.4,-11.6,4.6,0,not run,,
rqn_tile_eco_skew,rqn_tile,6_final,0.7,0.0,4.4,0,0,4332,25712
release_rqn_tile,rqn_tile,6_final,0.7,0.0,4.4,0,0,4332,24390
release_warbler_rqn,warbler_rqn,6_1_final,7.1,0.0,10.1,0,0,19892,135126
warbler_rqn_ir_straps10,warbler_rqn,6_1_final,0.0,0.0,9.2,0,not run,,
warbler_rqn_ir_straps10_sram_grid,warbler_rqn,6_1_final,0.0,0.0,8.7,0,not run,,
rqn_tile_eco_outputs,rqn_tile,6_final,3.3,0.0,4.4,0,0,4332,24386
warbler_rqn_scan_slabs,warbler_rqn,3_1_place_gp,-15.3,-58.8,4.6,not routed,not run,16819,159272
warbler_rqn_scan_slab_snake,warbler_rqn,3_1_place_gp,-81.9,-416.8,34.2,not routed,not run,16277,153367
warbler_rqn_scan_strip_snake,warbler_rqn,3_1_place_gp,-74.9,-74.9,-5.3,not routed,not run,16253,151970
warbler_rqn_scan_chains,warbler_rqn,3_1_place_gp,-63.6,-219.3,-7.0,not routed,not run,16116,149283
rqn_tile_scan_enable,rqn_tile,6_final,0.7,0.0,4.4,0,not run,4332,24390
warbler_rqn_scan_enable,warbler_rqn,6_1_final,1.5,0.0,9.6,not read,not run,,
warbler_rqn_grid,warbler_rqn,6_1_final,0.0,0.0,9.4,0,0,not read,not read
release_906daa3_warbler_rqn,warbler_rqn,6_1_final,not read,not read,not read,0,not read,not read,not read
warbler_rqn_slew_eco_trial,warbler_rqn,5_5_eco,not read,not read,not read,0,not run,not read,not read
release_ac4a338_rqn_tile,rqn_tile,6_final,3.3,0.0,4.4,0,0,4332,24386
release_ac4a338_warbler_rqn,warbler_rqn,6_1_final,11.5,0.0,7.6,0,0,19585,119241
recovery_T1_warbler_rqn,warbler_rqn,6_1_final,7.7,0.0,9.2,0,not run,not read,101040
recovery_T10_warbler_rqn,warbler_rqn,6_1_final,8.9,0.0,8.8,0,not run,not read,93165
recovery_T11_warbler_rqn,warbler_rqn,5_3_grt,5.8,0.0,9.1,0,not run,not read,91574
recovery_T12_warbler_rqn,warbler_rqn,6_1_final,6.7,0.0,8.1,0,not run,not read,95129
recovery_T13_warbler_rqn,warbler_rqn,6_1_final,5.5,0.0,8.4,0,not run,not read,91190
recovery_T15_warbler_rqn,warbler_rqn,6_1_final,5.5,0.0,8.4,0,not run,not read,91190
recovery_T16_warbler_rqn,warbler_rqn,6_1_final,5.5,0.0,12.1,0,not run,not read,91211
recovery_T17_warbler_rqn,warbler_rqn,6_1_final,5.5,0.0,12.1,0,not run,not read,91251
recovery_T18_warbler_rqn,warbler_rqn,6_1_final,12.4,0.0,12.1,0,not run,not read,91251
release_274e4f2_rqn_tile,rqn_tile,6_final,3.3,0.0,4.4,0,0,4332,24386
release_274e4f2_warbler_rqn,warbler_rqn,6_1_final,17.2,0.0,11.3,0,0,15859,91251
release_3f2027b_rqn_tile,rqn_tile,6_final,3.3,0.0,4.4,0,0,4332,24386
release_3f2027b_warbler_rqn,warbler_rqn,6_1_final,17.2,0.0,11.3,0,0,15859,91251
release_095ae10_rqn_tile,rqn_tile,6_final,3.3,0.0,4.4,0,0,4332,24386
release_095ae10_warbler_rqn,warbler_rqn,6_1_final,17.2,0.0,11.3,0,0,15859,91251
