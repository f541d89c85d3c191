name,figure,value
rqn_tile,bench_throughput_rpc,7.422
rqn_tile,bench_zero_load_latency_cycles,7
rqn_tile,cell_area_um2,4332.05
rqn_tile,core_area_um2,7005.4
rqn_tile,die_area_um2,7198.55
rqn_tile,excepted_endpoints,0
rqn_tile,exceptions,4
rqn_tile,hold_slack_ns,0.00439
rqn_tile,period_ns,0.943
rqn_tile,power_mw,11.6144
rqn_tile,setup_slack_ns,0.000724
rqn_tile,synth_cells,17963
rqn_tile,timed_endpoints,30684
rqn_tile,wire_length_um,277339
