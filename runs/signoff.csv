name,figure,value
lff_slice,bench_cycles,1200
lff_slice,bench_idle_end_ns,1272
lff_slice,bench_idle_start_ns,161
lff_slice,bench_operand_reads_per_cycle,16
lff_slice,bench_result_writes_per_cycle,6
lff_slice,bench_retires_per_cycle,8
lff_slice,bench_workload_end_ns,1422
lff_slice,bench_workload_start_ns,89
lff_slice,cell_area_um2,1741.87
lff_slice,core_area_um2,6429.2
lff_slice,die_area_um2,6802.44
lff_slice,excepted_endpoints,0
lff_slice,exceptions,3
lff_slice,hold_slack_ns,0.014781
lff_slice,period_ns,1.111
lff_slice,power_mw,13.7095
lff_slice,setup_slack_ns,0.053192
lff_slice,synth_cells,10123
lff_slice,timed_endpoints,10308
lff_slice,wire_length_um,156598
lff_top,bench_cycles,1200
lff_top,bench_idle_end_ns,1272
lff_top,bench_idle_start_ns,161
lff_top,bench_operand_reads_per_cycle,16
lff_top,bench_result_writes_per_cycle,6
lff_top,bench_retires_per_cycle,8
lff_top,bench_workload_end_ns,1422
lff_top,bench_workload_start_ns,89
lff_top,cell_area_um2,8754.91
lff_top,core_area_um2,91357.1
lff_top,die_area_um2,94861.9
lff_top,excepted_endpoints,1464
lff_top,exceptions,12
lff_top,hold_slack_ns,0.008445
lff_top,max_delays_ns,12.111
lff_top,period_ns,1.111
lff_top,power_mw,154.526
lff_top,setup_slack_ns,0.043353
lff_top,synth_cells,41890
lff_top,timed_endpoints,60330
lff_top,wire_length_um,1.19736e+06
