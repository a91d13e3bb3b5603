name,figure,value
germander_pa,bench_cycles,4019
germander_pa,bench_list_triangles_per_kcycle,658
germander_pa,bench_steady_end_ns,2828.5
germander_pa,bench_steady_start_ns,732.5
germander_pa,bench_triangles_per_kcycle,1150
germander_pa,cell_area_um2,5204.94
germander_pa,core_area_um2,133671
germander_pa,die_area_um2,135470
germander_pa,excepted_endpoints,427
germander_pa,exceptions,23
germander_pa,hold_slack_ns,0.003903
germander_pa,max_delays_ns,1
germander_pa,period_ns,1
germander_pa,power_mw,154.148
germander_pa,setup_slack_ns,0.002556
germander_pa,synth_cells,24100
germander_pa,timed_endpoints,33582
germander_pa,wire_length_um,975006
germander_pa_eco,bench_cycles,4019
germander_pa_eco,bench_list_triangles_per_kcycle,658
germander_pa_eco,bench_steady_end_ns,2828.5
germander_pa_eco,bench_steady_start_ns,732.5
germander_pa_eco,bench_triangles_per_kcycle,1150
germander_pa_eco,cell_area_um2,5213.56
germander_pa_eco,core_area_um2,133671
germander_pa_eco,die_area_um2,135470
germander_pa_eco,eco_changed_cells_pct,0.638461
germander_pa_eco,excepted_endpoints,427
germander_pa_eco,exceptions,23
germander_pa_eco,hold_slack_ns,0.004164
germander_pa_eco,max_delays_ns,1
germander_pa_eco,period_ns,1
germander_pa_eco,power_mw,154.292
germander_pa_eco,setup_slack_ns,0.005199
germander_pa_eco,synth_cells,24100
germander_pa_eco,timed_endpoints,33582
germander_pa_eco,wire_length_um,974413
pa_reorder,bench_cycles,4019
pa_reorder,bench_list_triangles_per_kcycle,658
pa_reorder,bench_steady_end_ns,2828.5
pa_reorder,bench_steady_start_ns,732.5
pa_reorder,bench_triangles_per_kcycle,1150
pa_reorder,cell_area_um2,3866.31
pa_reorder,core_area_um2,7678.64
pa_reorder,die_area_um2,7910.99
pa_reorder,excepted_endpoints,0
pa_reorder,exceptions,4
pa_reorder,hold_slack_ns,0.003415
pa_reorder,period_ns,1
pa_reorder,power_mw,12.7515
pa_reorder,setup_slack_ns,0.050413
pa_reorder,synth_cells,19041
pa_reorder,timed_endpoints,22740
pa_reorder,wire_length_um,149474
pa_reorder_eco,bench_cycles,4019
pa_reorder_eco,bench_list_triangles_per_kcycle,658
pa_reorder_eco,bench_steady_end_ns,2828.5
pa_reorder_eco,bench_steady_start_ns,732.5
pa_reorder_eco,bench_triangles_per_kcycle,1150
pa_reorder_eco,cell_area_um2,3866.82
pa_reorder_eco,core_area_um2,7678.64
pa_reorder_eco,die_area_um2,7910.99
pa_reorder_eco,eco_changed_cells_pct,0.0237982
pa_reorder_eco,excepted_endpoints,0
pa_reorder_eco,exceptions,4
pa_reorder_eco,hold_slack_ns,0.004582
pa_reorder_eco,period_ns,1
pa_reorder_eco,power_mw,12.7508
pa_reorder_eco,setup_slack_ns,0.019279
pa_reorder_eco,synth_cells,19041
pa_reorder_eco,timed_endpoints,22740
pa_reorder_eco,wire_length_um,149491
pa_slice,bench_cycles,4019
pa_slice,bench_list_triangles_per_kcycle,658
pa_slice,bench_steady_end_ns,2828.5
pa_slice,bench_steady_start_ns,732.5
pa_slice,bench_triangles_per_kcycle,1150
pa_slice,cell_area_um2,7396.99
pa_slice,core_area_um2,18523.4
pa_slice,die_area_um2,18825.2
pa_slice,excepted_endpoints,0
pa_slice,exceptions,4
pa_slice,hold_slack_ns,0.004514
pa_slice,period_ns,1
pa_slice,power_mw,31.4222
pa_slice,setup_slack_ns,0.038911
pa_slice,synth_cells,32119
pa_slice,timed_endpoints,53226
pa_slice,wire_length_um,355199
pa_slice_eco,bench_cycles,4019
pa_slice_eco,bench_list_triangles_per_kcycle,658
pa_slice_eco,bench_steady_end_ns,2828.5
pa_slice_eco,bench_steady_start_ns,732.5
pa_slice_eco,bench_triangles_per_kcycle,1150
pa_slice_eco,cell_area_um2,7402.34
pa_slice_eco,core_area_um2,18523.4
pa_slice_eco,die_area_um2,18825.2
pa_slice_eco,eco_changed_cells_pct,0.649657
pa_slice_eco,excepted_endpoints,0
pa_slice_eco,exceptions,4
pa_slice_eco,hold_slack_ns,0.004165
pa_slice_eco,period_ns,1
pa_slice_eco,power_mw,31.4719
pa_slice_eco,setup_slack_ns,0.006574
pa_slice_eco,synth_cells,32119
pa_slice_eco,timed_endpoints,53226
pa_slice_eco,wire_length_um,355277
