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
hrm_slice-shift,bench_cycles,3442
hrm_slice-shift,bench_results_per_kcycle,4000
hrm_slice-shift,bench_shift_end_ns,2262
hrm_slice-shift,bench_shift_start_ns,261
hrm_slice-shift,bench_steady_end_ns,2692
hrm_slice-shift,bench_steady_start_ns,468
hrm_slice-shift,cell_area_um2,3268.5
hrm_slice-shift,core_area_um2,8817.98
hrm_slice-shift,die_area_um2,9000.88
hrm_slice-shift,excepted_endpoints,0
hrm_slice-shift,exceptions,5
hrm_slice-shift,hold_slack_ns,-0.002848
hrm_slice-shift,period_ns,1.111
hrm_slice-shift,power_mw,5.86946
hrm_slice-shift,setup_slack_ns,-0.001227
hrm_slice-shift,synth_cells,17397
hrm_slice-shift,timed_endpoints,38044
hrm_slice-shift,wire_length_um,142331
