name,figure,value
rmu_slice,bench_tile_cycles,8007
rmu_slice,cell_area_um2,630301
rmu_slice,core_area_um2,1.84159e+06
rmu_slice,die_area_um2,1.90497e+06
rmu_slice,excepted_endpoints,0
rmu_slice,exceptions,2
rmu_slice,hold_slack_ns,0.027655
rmu_slice,period_ns,9.708
rmu_slice,power_mw,27.6662
rmu_slice,setup_slack_ns,-0.299491
rmu_slice,synth_cells,40476
rmu_slice,timed_endpoints,16736
rmu_slice,wire_length_um,2.34927e+06
