name,figure,value
mou,bench_accesses_per_cycle,1.9115
mou,bench_cycles,4824
mou,bench_store_every_bundle_accesses_per_cycle,1.295
mou,bench_store_every_bundle_stall_cycles,1410
mou,bench_workload_end_ns,5410.2
mou,bench_workload_start_ns,706.2
mou,cell_area_um2,6061.08
mou,core_area_um2,37293.2
mou,die_area_um2,38182.5
mou,excepted_endpoints,1212
mou,exceptions,18
mou,hold_slack_ns,0.009063
mou,max_delays_ns,11.176
mou,period_ns,1.176
mou,power_mw,121.883
mou,setup_slack_ns,0.049165
mou,synth_cells,35323
mou,timed_endpoints,29772
mou,wire_length_um,525012
mou_eco_a,bench_accesses_per_cycle,1.9115
mou_eco_a,bench_cycles,4824
mou_eco_a,bench_store_every_bundle_accesses_per_cycle,1.295
mou_eco_a,bench_store_every_bundle_stall_cycles,1410
mou_eco_a,bench_workload_end_ns,5410.2
mou_eco_a,bench_workload_start_ns,706.2
mou_eco_a,cell_area_um2,6061.01
mou_eco_a,core_area_um2,37293.2
mou_eco_a,die_area_um2,38182.5
mou_eco_a,eco_instances,3
mou_eco_a,excepted_endpoints,1212
mou_eco_a,exceptions,18
mou_eco_a,hold_slack_ns,0.009063
mou_eco_a,max_delays_ns,11.176
mou_eco_a,period_ns,1.176
mou_eco_a,power_mw,121.883
mou_eco_a,setup_slack_ns,0.049165
mou_eco_a,synth_cells,35313
mou_eco_a,timed_endpoints,29772
mou_eco_a,wire_length_um,525016
mou_eco_b,bench_accesses_per_cycle,1.905
mou_eco_b,bench_cycles,4824
mou_eco_b,bench_store_every_bundle_accesses_per_cycle,1.283
mou_eco_b,bench_store_every_bundle_stall_cycles,1434
mou_eco_b,bench_workload_end_ns,5410.2
mou_eco_b,bench_workload_start_ns,706.2
mou_eco_b,cell_area_um2,6073.53
mou_eco_b,core_area_um2,37293.2
mou_eco_b,die_area_um2,38182.5
mou_eco_b,eco_instances,116
mou_eco_b,excepted_endpoints,1264
mou_eco_b,exceptions,18
mou_eco_b,hold_slack_ns,0.00918
mou_eco_b,max_delays_ns,11.176
mou_eco_b,period_ns,1.176
mou_eco_b,power_mw,121.88
mou_eco_b,setup_slack_ns,0.048719
mou_eco_b,synth_cells,35411
mou_eco_b,timed_endpoints,29836
mou_eco_b,wire_length_um,527582
