name,figure,value
lugano_cal,bench_cycles,247550
lugano_cal,bench_idle_end_ns,255608
lugano_cal,bench_idle_start_ns,250608
lugano_cal,bench_solver_pipes,1
lugano_cal,bench_update_cycles,8
lugano_cal,bench_workload_end_ns,248475
lugano_cal,bench_workload_start_ns,925
lugano_cal,cell_area_um2,8132.02
lugano_cal,core_area_um2,50618.3
lugano_cal,die_area_um2,50778.7
lugano_cal,excepted_endpoints,486
lugano_cal,exceptions,32
lugano_cal,hold_slack_ns,0.003321
lugano_cal,max_delays_ns,16
lugano_cal,multicycles,-1
lugano_cal,period_ns,1
lugano_cal,power_mw,82.593
lugano_cal,setup_slack_ns,0.00993
lugano_cal,synth_cells,53262
lugano_cal,timed_endpoints,29777
lugano_cal,update_cycles_bound,8
lugano_cal,wire_length_um,331275
lugano_cal_mask,bench_cycles,247550
lugano_cal_mask,bench_idle_end_ns,255928
lugano_cal_mask,bench_idle_start_ns,250928
lugano_cal_mask,bench_solver_pipes,1
lugano_cal_mask,bench_update_cycles,8
lugano_cal_mask,bench_workload_end_ns,248795
lugano_cal_mask,bench_workload_start_ns,1245
lugano_cal_mask,cell_area_um2,8311.58
lugano_cal_mask,core_area_um2,50618.3
lugano_cal_mask,die_area_um2,50778.7
lugano_cal_mask,excepted_endpoints,622
lugano_cal_mask,exceptions,28
lugano_cal_mask,hold_slack_ns,0.0021
lugano_cal_mask,max_delays_ns,11
lugano_cal_mask,multicycles,-1
lugano_cal_mask,period_ns,1
lugano_cal_mask,power_mw,82.6191
lugano_cal_mask,setup_slack_ns,0.020673
lugano_cal_mask,synth_cells,54714
lugano_cal_mask,timed_endpoints,30705
lugano_cal_mask,update_cycles_bound,8
lugano_cal_mask,wire_length_um,320236
