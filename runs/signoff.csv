name,figure,value
hrm_slice,bench_cycles,2486
hrm_slice,bench_results_per_kcycle,4000
hrm_slice,bench_shift_end_ns,2262
hrm_slice,bench_shift_start_ns,261
hrm_slice,bench_steady_end_ns,2692
hrm_slice,bench_steady_start_ns,468
hrm_slice,cell_area_um2,3268.5
hrm_slice,core_area_um2,8817.98
hrm_slice,die_area_um2,9000.88
hrm_slice,excepted_endpoints,0
hrm_slice,exceptions,5
hrm_slice,hold_slack_ns,-0.002848
hrm_slice,period_ns,1.111
hrm_slice,power_mw,15.6096
hrm_slice,setup_slack_ns,-0.001227
hrm_slice,synth_cells,17397
hrm_slice,timed_endpoints,38044
hrm_slice,wire_length_um,142331
hrm_slice-shift,bench_cycles,3446
hrm_slice-shift,bench_results_per_kcycle,4000
hrm_slice-shift,bench_shift_end_ns,2264
hrm_slice-shift,bench_shift_start_ns,263
hrm_slice-shift,bench_steady_end_ns,2694
hrm_slice-shift,bench_steady_start_ns,470
hrm_slice-shift,cell_area_um2,3284.31
hrm_slice-shift,core_area_um2,8817.98
hrm_slice-shift,die_area_um2,9000.88
hrm_slice-shift,excepted_endpoints,0
hrm_slice-shift,exceptions,5
hrm_slice-shift,hold_slack_ns,0.004038
hrm_slice-shift,period_ns,1.111
hrm_slice-shift,power_mw,6.61069
hrm_slice-shift,setup_slack_ns,0.011017
hrm_slice-shift,synth_cells,17397
hrm_slice-shift,timed_endpoints,38044
hrm_slice-shift,wire_length_um,140949
hrm_top-shift,bench_cycles,3446
hrm_top-shift,bench_results_per_kcycle,4000
hrm_top-shift,bench_shift_end_ns,2264
hrm_top-shift,bench_shift_start_ns,263
hrm_top-shift,bench_steady_end_ns,2694
hrm_top-shift,bench_steady_start_ns,470
hrm_top-shift,cell_area_um2,4473.89
hrm_top-shift,core_area_um2,57794.7
hrm_top-shift,die_area_um2,58841.1
hrm_top-shift,excepted_endpoints,66
hrm_top-shift,exceptions,15
hrm_top-shift,hold_slack_ns,0.002369
hrm_top-shift,max_delays_ns,1.111
hrm_top-shift,period_ns,1.111
hrm_top-shift,power_mw,43.5664
hrm_top-shift,setup_slack_ns,0.008237
hrm_top-shift,synth_cells,25188
hrm_top-shift,timed_endpoints,44018
hrm_top-shift,wire_length_um,667792
hrm_top-sustained,bench_cycles,2488
hrm_top-sustained,bench_results_per_kcycle,4000
hrm_top-sustained,bench_shift_end_ns,2264
hrm_top-sustained,bench_shift_start_ns,263
hrm_top-sustained,bench_steady_end_ns,2694
hrm_top-sustained,bench_steady_start_ns,470
hrm_top-sustained,cell_area_um2,4473.89
hrm_top-sustained,core_area_um2,57794.7
hrm_top-sustained,die_area_um2,58841.1
hrm_top-sustained,excepted_endpoints,66
hrm_top-sustained,exceptions,15
hrm_top-sustained,hold_slack_ns,0.002369
hrm_top-sustained,max_delays_ns,1.111
hrm_top-sustained,period_ns,1.111
hrm_top-sustained,power_mw,64.5321
hrm_top-sustained,setup_slack_ns,0.008237
hrm_top-sustained,synth_cells,25188
hrm_top-sustained,timed_endpoints,44018
hrm_top-sustained,wire_length_um,667792
