name,figure,value
pompano_rsz,bench_input_pixels_per_cycle,2
pompano_rsz,bench_workload_end_ns,232402
pompano_rsz,bench_workload_start_ns,1995
pompano_rsz,cell_area_um2,1.12519e+06
pompano_rsz,core_area_um2,1.97426e+06
pompano_rsz,die_area_um2,2.04e+06
pompano_rsz,excepted_endpoints,8
pompano_rsz,exceptions,8
pompano_rsz,hold_slack_ns,0.050268
pompano_rsz,max_delays_ns,7.5
pompano_rsz,period_ns,7.5
pompano_rsz,power_mw,38.3903
pompano_rsz,setup_slack_ns,0.533831
pompano_rsz,synth_cells,54877
pompano_rsz,timed_endpoints,34757
pompano_rsz,wire_length_um,3.34772e+06
