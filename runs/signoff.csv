name,figure,value
aralia_src-workload,bench_cycles,27339
aralia_src-workload,bench_line_cycles,512
aralia_src-workload,bench_shift_end_ns,44317
aralia_src-workload,bench_shift_start_ns,4317
aralia_src-workload,bench_status_age_ps,139505
aralia_src-workload,bench_workload_end_ns,232272
aralia_src-workload,bench_workload_start_ns,332
aralia_src-workload,cell_area_um2,1.02872e+06
aralia_src-workload,core_area_um2,5.09687e+06
aralia_src-workload,die_area_um2,5.37955e+06
aralia_src-workload,excepted_endpoints,11252
aralia_src-workload,exceptions,19
aralia_src-workload,hold_slack_ns,0.068601
aralia_src-workload,max_delays_ns,12.31
aralia_src-workload,period_ns,8.51
aralia_src-workload,power_mw,157.955
aralia_src-workload,setup_slack_ns,0.769339
aralia_src-workload,synth_cells,40323
aralia_src-workload,timed_endpoints,80739
aralia_src-workload,wire_length_um,4.20874e+06
aralia_src_eco-workload,bench_cycles,27339
aralia_src_eco-workload,bench_line_cycles,512
aralia_src_eco-workload,bench_shift_end_ns,40713
aralia_src_eco-workload,bench_shift_start_ns,713
aralia_src_eco-workload,bench_workload_end_ns,232272
aralia_src_eco-workload,bench_workload_start_ns,332
aralia_src_eco-workload,cell_area_um2,1.05734e+06
aralia_src_eco-workload,core_area_um2,5.09687e+06
aralia_src_eco-workload,die_area_um2,5.37955e+06
aralia_src_eco-workload,excepted_endpoints,11350
aralia_src_eco-workload,exceptions,17
aralia_src_eco-workload,hold_slack_ns,0.120961
aralia_src_eco-workload,max_delays_ns,8.51
aralia_src_eco-workload,period_ns,8.51
aralia_src_eco-workload,power_mw,157.215
aralia_src_eco-workload,setup_slack_ns,0.566716
aralia_src_eco-workload,synth_cells,39488
aralia_src_eco-workload,timed_endpoints,78928
aralia_src_eco-workload,wire_length_um,4.20905e+06
