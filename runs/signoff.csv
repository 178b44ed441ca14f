name,figure,value
ras_slice-r1,bench_cycles,15426
ras_slice-r1,bench_same_pixel_stalls,0
ras_slice-r1,bench_samples_per_cycle,16
ras_slice-r1,bench_steady_end_ns,13784.5
ras_slice-r1,bench_steady_start_ns,3312.8
ras_slice-r1,cell_area_um2,4401.47
ras_slice-r1,core_area_um2,12864.2
ras_slice-r1,die_area_um2,13363.1
ras_slice-r1,excepted_endpoints,0
ras_slice-r1,exceptions,2
ras_slice-r1,hold_slack_ns,0.012298
ras_slice-r1,period_ns,0.909
ras_slice-r1,power_mw,102.392
ras_slice-r1,setup_slack_ns,0.031636
ras_slice-r1,synth_cells,28749
ras_slice-r1,timed_endpoints,19908
ras_slice-r1,wire_length_um,161618
ras_slice-r1-leakage,bench_cycles,15426
ras_slice-r1-leakage,bench_same_pixel_stalls,0
ras_slice-r1-leakage,bench_samples_per_cycle,16
ras_slice-r1-leakage,bench_steady_end_ns,13784.5
ras_slice-r1-leakage,bench_steady_start_ns,3312.8
ras_slice-r1-leakage,cell_area_um2,4401.47
ras_slice-r1-leakage,core_area_um2,12864.2
ras_slice-r1-leakage,die_area_um2,13363.1
ras_slice-r1-leakage,excepted_endpoints,0
ras_slice-r1-leakage,exceptions,2
ras_slice-r1-leakage,hold_slack_ns,0.014774
ras_slice-r1-leakage,period_ns,0.909
ras_slice-r1-leakage,power_mw,101.848
ras_slice-r1-leakage,setup_slack_ns,0.005101
ras_slice-r1-leakage,synth_cells,28749
ras_slice-r1-leakage,timed_endpoints,19908
ras_slice-r1-leakage,wire_length_um,161618
ras_slice-r2,bench_cycles,15426
ras_slice-r2,bench_same_pixel_stalls,0
ras_slice-r2,bench_samples_per_cycle,16
ras_slice-r2,bench_steady_end_ns,13784.5
ras_slice-r2,bench_steady_start_ns,3312.8
ras_slice-r2,cell_area_um2,4361.85
ras_slice-r2,core_area_um2,11977.9
ras_slice-r2,die_area_um2,12457.6
ras_slice-r2,excepted_endpoints,0
ras_slice-r2,exceptions,2
ras_slice-r2,hold_slack_ns,0.013124
ras_slice-r2,period_ns,0.909
ras_slice-r2,power_mw,102.405
ras_slice-r2,setup_slack_ns,0.038281
ras_slice-r2,synth_cells,28749
ras_slice-r2,timed_endpoints,19908
ras_slice-r2,wire_length_um,181327
ras_slice-r2-leakage,bench_cycles,15426
ras_slice-r2-leakage,bench_same_pixel_stalls,0
ras_slice-r2-leakage,bench_samples_per_cycle,16
ras_slice-r2-leakage,bench_steady_end_ns,13784.5
ras_slice-r2-leakage,bench_steady_start_ns,3312.8
ras_slice-r2-leakage,cell_area_um2,4361.85
ras_slice-r2-leakage,core_area_um2,11977.9
ras_slice-r2-leakage,die_area_um2,12457.6
ras_slice-r2-leakage,excepted_endpoints,0
ras_slice-r2-leakage,exceptions,2
ras_slice-r2-leakage,hold_slack_ns,0.014217
ras_slice-r2-leakage,period_ns,0.909
ras_slice-r2-leakage,power_mw,101.87
ras_slice-r2-leakage,setup_slack_ns,0.005198
ras_slice-r2-leakage,synth_cells,28749
ras_slice-r2-leakage,timed_endpoints,19908
ras_slice-r2-leakage,wire_length_um,181327
ras_top-r1,bench_cycles,15426
ras_top-r1,bench_same_pixel_stalls,0
ras_top-r1,bench_samples_per_cycle,16
ras_top-r1,bench_steady_end_ns,13784.5
ras_top-r1,bench_steady_start_ns,3312.8
ras_top-r1,cell_area_um2,6814.6
ras_top-r1,core_area_um2,75862
ras_top-r1,die_area_um2,77185.5
ras_top-r1,excepted_endpoints,344
ras_top-r1,exceptions,10
ras_top-r1,hold_slack_ns,0.011176
ras_top-r1,max_delays_ns,0.909
ras_top-r1,period_ns,0.909
ras_top-r1,power_mw,468.666
ras_top-r1,setup_slack_ns,0.035522
ras_top-r1,synth_cells,36261
ras_top-r1,timed_endpoints,41162
ras_top-r1,wire_length_um,267789
ras_top-r1-leakage,bench_cycles,15426
ras_top-r1-leakage,bench_same_pixel_stalls,0
ras_top-r1-leakage,bench_samples_per_cycle,16
ras_top-r1-leakage,bench_steady_end_ns,13784.5
ras_top-r1-leakage,bench_steady_start_ns,3312.8
ras_top-r1-leakage,cell_area_um2,6814.6
ras_top-r1-leakage,core_area_um2,75862
ras_top-r1-leakage,die_area_um2,77185.5
ras_top-r1-leakage,excepted_endpoints,344
ras_top-r1-leakage,exceptions,10
ras_top-r1-leakage,hold_slack_ns,0.018515
ras_top-r1-leakage,max_delays_ns,0.909
ras_top-r1-leakage,period_ns,0.909
ras_top-r1-leakage,power_mw,465.816
ras_top-r1-leakage,setup_slack_ns,0.005691
ras_top-r1-leakage,synth_cells,36261
ras_top-r1-leakage,timed_endpoints,41162
ras_top-r1-leakage,wire_length_um,267789
ras_top-r2,bench_cycles,15426
ras_top-r2,bench_same_pixel_stalls,0
ras_top-r2,bench_samples_per_cycle,16
ras_top-r2,bench_steady_end_ns,13784.5
ras_top-r2,bench_steady_start_ns,3312.8
ras_top-r2,cell_area_um2,6845.98
ras_top-r2,core_area_um2,71968.6
ras_top-r2,die_area_um2,73272.9
ras_top-r2,excepted_endpoints,344
ras_top-r2,exceptions,10
ras_top-r2,hold_slack_ns,0.00981
ras_top-r2,max_delays_ns,0.909
ras_top-r2,period_ns,0.909
ras_top-r2,power_mw,468.986
ras_top-r2,setup_slack_ns,0.016341
ras_top-r2,synth_cells,36261
ras_top-r2,timed_endpoints,41162
ras_top-r2,wire_length_um,365475
ras_top-r2-leakage,bench_cycles,15426
ras_top-r2-leakage,bench_same_pixel_stalls,0
ras_top-r2-leakage,bench_samples_per_cycle,16
ras_top-r2-leakage,bench_steady_end_ns,13784.5
ras_top-r2-leakage,bench_steady_start_ns,3312.8
ras_top-r2-leakage,cell_area_um2,6845.98
ras_top-r2-leakage,core_area_um2,71968.6
ras_top-r2-leakage,die_area_um2,73272.9
ras_top-r2-leakage,excepted_endpoints,344
ras_top-r2-leakage,exceptions,10
ras_top-r2-leakage,hold_slack_ns,0.013744
ras_top-r2-leakage,max_delays_ns,0.909
ras_top-r2-leakage,period_ns,0.909
ras_top-r2-leakage,power_mw,466.169
ras_top-r2-leakage,setup_slack_ns,0.005251
ras_top-r2-leakage,synth_cells,36261
ras_top-r2-leakage,timed_endpoints,41162
ras_top-r2-leakage,wire_length_um,365475
