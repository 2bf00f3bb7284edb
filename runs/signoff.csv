name,figure,value
prach_fde,bench_cycles,892089
prach_fde,bench_drain_cycles,64087
prach_fde,bench_xform_cycles,7933
prach_fde,cell_area_um2,12279.8
prach_fde,core_area_um2,57521.6
prach_fde,die_area_um2,59670.1
prach_fde,excepted_endpoints,9854
prach_fde,exceptions,11
prach_fde,hold_slack_ns,0.011187
prach_fde,max_delays_ns,0.909
prach_fde,period_ns,1
prach_fde,power_mw,68.3955
prach_fde,setup_slack_ns,0.132534
prach_fde,synth_cells,59187
prach_fde,timed_endpoints,74654
prach_fde,wire_length_um,840036
prach_fde_1100,bench_cycles,894175
prach_fde_1100,bench_drain_cycles,64087
prach_fde_1100,bench_xform_cycles,7933
prach_fde_1100,cell_area_um2,12279.8
prach_fde_1100,core_area_um2,57521.6
prach_fde_1100,die_area_um2,59670.1
prach_fde_1100,excepted_endpoints,9854
prach_fde_1100,exceptions,11
prach_fde_1100,hold_slack_ns,0.011187
prach_fde_1100,max_delays_ns,0.909
prach_fde_1100,period_ns,0.909
prach_fde_1100,power_mw,74.9591
prach_fde_1100,setup_slack_ns,0.045777
prach_fde_1100,synth_cells,59187
prach_fde_1100,timed_endpoints,74654
prach_fde_1100,wire_length_um,840036
prach_fde_eco1,bench_cycles,892089
prach_fde_eco1,bench_drain_cycles,64087
prach_fde_eco1,bench_xform_cycles,7933
prach_fde_eco1,cell_area_um2,12044.6
prach_fde_eco1,core_area_um2,57521.6
prach_fde_eco1,die_area_um2,59670.1
prach_fde_eco1,excepted_endpoints,9864
prach_fde_eco1,exceptions,11
prach_fde_eco1,hold_slack_ns,0.011103
prach_fde_eco1,max_delays_ns,1
prach_fde_eco1,period_ns,1
prach_fde_eco1,power_mw,67.8388
prach_fde_eco1,setup_slack_ns,0.081323
prach_fde_eco1,synth_cells,59064
prach_fde_eco1,timed_endpoints,74588
prach_fde_eco1,wire_length_um,826234
prach_fde_eco2,bench_cycles,892089
prach_fde_eco2,bench_drain_cycles,64087
prach_fde_eco2,bench_xform_cycles,7933
prach_fde_eco2,cell_area_um2,12301.6
prach_fde_eco2,core_area_um2,57521.6
prach_fde_eco2,die_area_um2,59670.1
prach_fde_eco2,excepted_endpoints,9864
prach_fde_eco2,exceptions,11
prach_fde_eco2,hold_slack_ns,0.010157
prach_fde_eco2,max_delays_ns,1
prach_fde_eco2,period_ns,1
prach_fde_eco2,power_mw,68.0537
prach_fde_eco2,setup_slack_ns,0.071667
prach_fde_eco2,synth_cells,59334
prach_fde_eco2,timed_endpoints,74648
prach_fde_eco2,wire_length_um,828227
