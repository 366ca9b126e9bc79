name,figure,value
rmu,bench_tile_cycles,8007
rmu,cell_area_um2,467506
rmu,core_area_um2,1.06512e+07
rmu,die_area_um2,1.07426e+07
rmu,excepted_endpoints,272
rmu,exceptions,35
rmu,hold_slack_ns,0.042474
rmu,max_delays_ns,9.708
rmu,period_ns,9.708
rmu,power_mw,142.968
rmu,setup_slack_ns,0.112459
rmu,synth_cells,11895
rmu,timed_endpoints,19312
rmu,wire_length_um,1.58133e+06
rmu_slice,bench_tile_cycles,8007
rmu_slice,cell_area_um2,638937
rmu_slice,core_area_um2,1.73677e+06
rmu_slice,die_area_um2,1.77611e+06
rmu_slice,excepted_endpoints,0
rmu_slice,exceptions,2
rmu_slice,hold_slack_ns,0.045699
rmu_slice,period_ns,9.708
rmu_slice,power_mw,27.5585
rmu_slice,setup_slack_ns,0.010741
rmu_slice,synth_cells,40476
rmu_slice,timed_endpoints,16736
rmu_slice,wire_length_um,2.48471e+06
