name,figure,value
mou,bench_accesses_per_cycle,1.9115
mou,bench_cycles,4824
mou,bench_store_every_bundle_accesses_per_cycle,1.295
mou,bench_store_every_bundle_stall_cycles,1410
mou,bench_workload_end_ns,5410.2
mou,bench_workload_start_ns,706.2
mou,cell_area_um2,6208.73
mou,core_area_um2,37293.2
mou,die_area_um2,38182.5
mou,excepted_endpoints,1298
mou,exceptions,18
mou,hold_slack_ns,0.009254
mou,max_delays_ns,11.176
mou,period_ns,1.176
mou,power_mw,120.717
mou,setup_slack_ns,0.050336
mou,synth_cells,35428
mou,timed_endpoints,29772
mou,wire_length_um,533354
mou_64k,bench_accesses_per_cycle,1.8905
mou_64k,bench_cycles,4952
mou_64k,bench_store_every_bundle_accesses_per_cycle,1.277
mou_64k,bench_store_every_bundle_stall_cycles,1446
mou_64k,bench_workload_end_ns,5558.4
mou_64k,bench_workload_start_ns,854.4
mou_64k,cell_area_um2,7415.53
mou_64k,core_area_um2,64282.6
mou_64k,core_width_less_twice_height_um,0
mou_64k,die_area_um2,65449
mou_64k,excepted_endpoints,1306
mou_64k,exceptions,18
mou_64k,hold_slack_ns,0.010869
mou_64k,max_delays_ns,11.176
mou_64k,period_ns,1.176
mou_64k,power_mw,167.265
mou_64k,setup_slack_ns,0.040086
mou_64k,synth_cells,41853
mou_64k,timed_endpoints,34360
mou_64k,wire_length_um,1.06214e+06
mou_950,bench_accesses_per_cycle,1.9115
mou_950,bench_cycles,4842
mou_950,bench_store_every_bundle_accesses_per_cycle,1.295
mou_950,bench_store_every_bundle_stall_cycles,1410
mou_950,bench_workload_end_ns,4839.7
mou_950,bench_workload_start_ns,631.7
mou_950,cell_area_um2,6325.2
mou_950,core_area_um2,37293.2
mou_950,die_area_um2,38182.5
mou_950,excepted_endpoints,1298
mou_950,exceptions,18
mou_950,hold_slack_ns,0.003565
mou_950,max_delays_ns,11.052
mou_950,period_ns,1.052
mou_950,power_mw,134.589
mou_950,setup_slack_ns,0.020651
mou_950,synth_cells,35127
mou_950,timed_endpoints,29772
mou_950,wire_length_um,548317
mou_compact,bench_accesses_per_cycle,1.9115
mou_compact,bench_cycles,4824
mou_compact,bench_store_every_bundle_accesses_per_cycle,1.295
mou_compact,bench_store_every_bundle_stall_cycles,1410
mou_compact,bench_workload_end_ns,5410.2
mou_compact,bench_workload_start_ns,706.2
mou_compact,cell_area_um2,6219.97
mou_compact,core_area_um2,30450.2
mou_compact,core_width_less_twice_height_um,0
mou_compact,die_area_um2,31254.4
mou_compact,excepted_endpoints,1298
mou_compact,exceptions,18
mou_compact,hold_slack_ns,0.006099
mou_compact,max_delays_ns,11.176
mou_compact,period_ns,1.176
mou_compact,power_mw,120.523
mou_compact,setup_slack_ns,0.049376
mou_compact,synth_cells,35428
mou_compact,timed_endpoints,29772
mou_compact,wire_length_um,533179
mou_eco_a,bench_accesses_per_cycle,1.9115
mou_eco_a,bench_cycles,4824
mou_eco_a,bench_store_every_bundle_accesses_per_cycle,1.295
mou_eco_a,bench_store_every_bundle_stall_cycles,1410
mou_eco_a,bench_workload_end_ns,5410.2
mou_eco_a,bench_workload_start_ns,706.2
mou_eco_a,cell_area_um2,6209.13
mou_eco_a,core_area_um2,37293.2
mou_eco_a,die_area_um2,38182.5
mou_eco_a,eco_instances,13
mou_eco_a,excepted_endpoints,1298
mou_eco_a,exceptions,18
mou_eco_a,hold_slack_ns,0.009254
mou_eco_a,max_delays_ns,11.176
mou_eco_a,period_ns,1.176
mou_eco_a,power_mw,120.717
mou_eco_a,setup_slack_ns,0.049907
mou_eco_a,synth_cells,35304
mou_eco_a,timed_endpoints,29772
mou_eco_a,wire_length_um,533314
mou_eco_a_metal,bench_accesses_per_cycle,1.9115
mou_eco_a_metal,bench_cycles,4824
mou_eco_a_metal,bench_store_every_bundle_accesses_per_cycle,1.295
mou_eco_a_metal,bench_store_every_bundle_stall_cycles,1410
mou_eco_a_metal,bench_workload_end_ns,5410.2
mou_eco_a_metal,bench_workload_start_ns,706.2
mou_eco_a_metal,cell_area_um2,6208.73
mou_eco_a_metal,core_area_um2,37293.2
mou_eco_a_metal,die_area_um2,38182.5
mou_eco_a_metal,eco_instances,0
mou_eco_a_metal,excepted_endpoints,1298
mou_eco_a_metal,exceptions,18
mou_eco_a_metal,hold_slack_ns,0.009254
mou_eco_a_metal,max_delays_ns,11.176
mou_eco_a_metal,period_ns,1.176
mou_eco_a_metal,power_mw,120.717
mou_eco_a_metal,setup_slack_ns,0.050336
mou_eco_a_metal,synth_cells,35304
mou_eco_a_metal,timed_endpoints,29772
mou_eco_a_metal,wire_length_um,533354
mou_eco_b,bench_accesses_per_cycle,1.905
mou_eco_b,bench_cycles,4824
mou_eco_b,bench_store_every_bundle_accesses_per_cycle,1.283
mou_eco_b,bench_store_every_bundle_stall_cycles,1434
mou_eco_b,bench_workload_end_ns,5410.2
mou_eco_b,bench_workload_start_ns,706.2
mou_eco_b,cell_area_um2,6221.69
mou_eco_b,core_area_um2,37293.2
mou_eco_b,die_area_um2,38182.5
mou_eco_b,eco_instances,122
mou_eco_b,excepted_endpoints,1350
mou_eco_b,exceptions,18
mou_eco_b,hold_slack_ns,0.009254
mou_eco_b,max_delays_ns,11.176
mou_eco_b,period_ns,1.176
mou_eco_b,power_mw,120.712
mou_eco_b,setup_slack_ns,0.049988
mou_eco_b,synth_cells,35399
mou_eco_b,timed_endpoints,29836
mou_eco_b,wire_length_um,535427
mou_lp,bench_accesses_per_cycle,1.9115
mou_lp,bench_cycles,4824
mou_lp,bench_store_every_bundle_accesses_per_cycle,1.295
mou_lp,bench_store_every_bundle_stall_cycles,1410
mou_lp,bench_workload_end_ns,5410.2
mou_lp,bench_workload_start_ns,706.2
mou_lp,cell_area_um2,6145.62
mou_lp,core_area_um2,37293.2
mou_lp,die_area_um2,38182.5
mou_lp,excepted_endpoints,1298
mou_lp,exceptions,18
mou_lp,hold_slack_ns,0.010639
mou_lp,max_delays_ns,11.176
mou_lp,period_ns,1.176
mou_lp,power_mw,81.4199
mou_lp,setup_slack_ns,0.028501
mou_lp,synth_cells,35473
mou_lp,timed_endpoints,29828
mou_lp,wire_length_um,538949
mou_lp_ss,bench_accesses_per_cycle,1.9115
mou_lp_ss,bench_cycles,4824
mou_lp_ss,bench_store_every_bundle_accesses_per_cycle,1.295
mou_lp_ss,bench_store_every_bundle_stall_cycles,1410
mou_lp_ss,bench_workload_end_ns,5410.2
mou_lp_ss,bench_workload_start_ns,706.2
mou_lp_ss,cell_area_um2,6145.62
mou_lp_ss,core_area_um2,37293.2
mou_lp_ss,die_area_um2,38182.5
mou_lp_ss,excepted_endpoints,1298
mou_lp_ss,exceptions,18
mou_lp_ss,hold_slack_ns,0.010639
mou_lp_ss,max_delays_ns,11.176
mou_lp_ss,period_ns,1.176
mou_lp_ss,power_mw,79.6484
mou_lp_ss,setup_slack_ns,0.028501
mou_lp_ss,synth_cells,35473
mou_lp_ss,timed_endpoints,29828
mou_lp_ss,wire_length_um,538949
