name,figure,value
hdpc_slice,bench_load_cycles,2560
hdpc_slice,bench_op_cycles,1
hdpc_slice,bench_solve_cycles,16555
hdpc_slice,bench_unload_cycles,2048
hdpc_slice,cell_area_um2,4587.42
hdpc_slice,core_area_um2,19275.5
hdpc_slice,die_area_um2,19916.5
hdpc_slice,excepted_endpoints,36
hdpc_slice,exceptions,6
hdpc_slice,hold_slack_ns,0.005546
hdpc_slice,max_delays_ns,1
hdpc_slice,period_ns,1
hdpc_slice,power_mw,50.2153
hdpc_slice,setup_slack_ns,0.023539
hdpc_slice,synth_cells,27433
hdpc_slice,timed_endpoints,14828
hdpc_slice,wire_length_um,298748
hdpc_top,bench_load_cycles,2560
hdpc_top,bench_op_cycles,1
hdpc_top,bench_solve_cycles,16555
hdpc_top,bench_unload_cycles,2048
hdpc_top,cell_area_um2,4041.79
hdpc_top,core_area_um2,201811
hdpc_top,die_area_um2,205077
hdpc_top,excepted_endpoints,408
hdpc_top,exceptions,15
hdpc_top,hold_slack_ns,0.010011
hdpc_top,max_delays_ns,1
hdpc_top,period_ns,1
hdpc_top,power_mw,416.162
hdpc_top,setup_slack_ns,0.020135
hdpc_top,solve_cycles_per_op_cycle,16555
hdpc_top,synth_cells,22135
hdpc_top,timed_endpoints,23698
hdpc_top,wire_length_um,641872
