name,figure,value
rqn_tile,bench_throughput_rpc,7.422
rqn_tile,bench_zero_load_latency_cycles,7
rqn_tile,cell_area_um2,4331.7
rqn_tile,core_area_um2,7005.4
rqn_tile,die_area_um2,7198.55
rqn_tile,excepted_endpoints,0
rqn_tile,exceptions,3
rqn_tile,hold_slack_ns,0.004433
rqn_tile,period_ns,0.943
rqn_tile,power_mw,11.6149
rqn_tile,setup_slack_ns,0.003343
rqn_tile,synth_cells,17963
rqn_tile,timed_endpoints,37765
rqn_tile,wire_length_um,277314
warbler_rqn,bench_throughput_rpc,7.422
warbler_rqn,bench_zero_load_latency_cycles,7
warbler_rqn,cell_area_um2,15858.7
warbler_rqn,core_area_um2,153900
warbler_rqn,die_area_um2,162847
warbler_rqn,excepted_endpoints,690
warbler_rqn,exceptions,40
warbler_rqn,hold_slack_ns,0.011296
warbler_rqn,max_delays_ns,0.943
warbler_rqn,period_ns,0.943
warbler_rqn,power_mw,227.809
warbler_rqn,setup_slack_ns,0.017162
warbler_rqn,synth_cells,42862
warbler_rqn,timed_endpoints,109915
warbler_rqn,wire_length_um,3.87144e+06
