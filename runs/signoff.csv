name,figure,value
dte,bench_copy_rate_pct,100
dte,bench_cycles,67424
dte,bench_final_copy_rate_pct,100
dte,bench_final_restart_copy_rate_pct,99.47
dte,bench_final_restart_interval_cycles,2048
dte,bench_final_restart_net_rate_pct,99.47
dte,bench_idle_end_ns,2027.6
dte,bench_idle_start_ns,27.8
dte,bench_load_copy_rate_pct,98.18
dte,bench_load_end_ns,26026.3
dte,bench_load_start_ns,3806.3
dte,bench_log_rate_pct,100
dte,bench_one_bank_log_rate_pct,99.47
dte,bench_pass0_copy_rate_pct,100
dte,bench_stride_log_rate_pct,100
dte,cell_area_um2,9135.04
dte,core_area_um2,51960.2
dte,die_area_um2,53987.4
dte,excepted_endpoints,19132
dte,exceptions,9
dte,hold_slack_ns,0.010082
dte,max_delays_ns,1
dte,period_ns,1.111
dte,power_mw,156.088
dte,setup_slack_ns,0.093291
dte,synth_cells,61069
dte,timed_endpoints,53348
dte,wire_length_um,611374
dte_1g,bench_copy_rate_pct,100
dte_1g,bench_cycles,67427
dte_1g,bench_final_copy_rate_pct,100
dte_1g,bench_final_restart_copy_rate_pct,99.44
dte_1g,bench_final_restart_interval_cycles,2048
dte_1g,bench_final_restart_net_rate_pct,99.44
dte_1g,bench_idle_end_ns,1825
dte_1g,bench_idle_start_ns,25.1
dte_1g,bench_load_copy_rate_pct,99.03
dte_1g,bench_load_end_ns,23426
dte_1g,bench_load_start_ns,3426.1
dte_1g,bench_log_rate_pct,100
dte_1g,bench_one_bank_log_rate_pct,99.58
dte_1g,bench_out_of_range_miscount,0
dte_1g,bench_pass0_copy_rate_pct,100
dte_1g,bench_stride_log_rate_pct,100
dte_1g,cell_area_um2,9133.5
dte_1g,core_area_um2,51960.2
dte_1g,die_area_um2,53987.4
dte_1g,excepted_endpoints,19460
dte_1g,exceptions,9
dte_1g,hold_slack_ns,0.005882
dte_1g,max_delays_ns,1
dte_1g,period_ns,1
dte_1g,power_mw,173.253
dte_1g,setup_slack_ns,0.017071
dte_1g,synth_cells,62451
dte_1g,timed_endpoints,54168
dte_1g,wire_length_um,653188
dte_eco,bench_copy_rate_pct,100
dte_eco,bench_cycles,67424
dte_eco,bench_final_copy_rate_pct,96.94
dte_eco,bench_final_restart_copy_rate_pct,96.76
dte_eco,bench_final_restart_interval_cycles,2048
dte_eco,bench_final_restart_net_rate_pct,74.7
dte_eco,bench_idle_end_ns,2027.6
dte_eco,bench_idle_start_ns,27.8
dte_eco,bench_load_copy_rate_pct,98.18
dte_eco,bench_load_end_ns,26026.3
dte_eco,bench_load_start_ns,3806.3
dte_eco,bench_log_rate_pct,100
dte_eco,bench_one_bank_log_rate_pct,99.47
dte_eco,bench_pass0_copy_rate_pct,100
dte_eco,bench_stride_log_rate_pct,100
dte_eco,cell_area_um2,9162.49
dte_eco,core_area_um2,51960.2
dte_eco,die_area_um2,53987.4
dte_eco,eco_cells_added_or_moved,344
dte_eco,excepted_endpoints,19134
dte_eco,exceptions,9
dte_eco,hold_slack_ns,0.009988
dte_eco,max_delays_ns,1
dte_eco,period_ns,1.111
dte_eco,power_mw,156.141
dte_eco,setup_slack_ns,0.068221
dte_eco,synth_cells,61183
dte_eco,timed_endpoints,53353
dte_eco,wire_length_um,619720
dte_eco_1g,bench_copy_rate_pct,100
dte_eco_1g,bench_cycles,67427
dte_eco_1g,bench_final_copy_rate_pct,96.94
dte_eco_1g,bench_final_restart_copy_rate_pct,95.84
dte_eco_1g,bench_final_restart_interval_cycles,2048
dte_eco_1g,bench_final_restart_net_rate_pct,87.69
dte_eco_1g,bench_idle_end_ns,1825
dte_eco_1g,bench_idle_start_ns,25.1
dte_eco_1g,bench_load_copy_rate_pct,99.03
dte_eco_1g,bench_load_end_ns,23426
dte_eco_1g,bench_load_start_ns,3426.1
dte_eco_1g,bench_log_rate_pct,100
dte_eco_1g,bench_one_bank_log_rate_pct,99.58
dte_eco_1g,bench_out_of_range_miscount,0
dte_eco_1g,bench_pass0_copy_rate_pct,100
dte_eco_1g,bench_stride_log_rate_pct,100
dte_eco_1g,cell_area_um2,9147.39
dte_eco_1g,core_area_um2,51960.2
dte_eco_1g,die_area_um2,53987.4
dte_eco_1g,eco_cells_added_or_moved,151
dte_eco_1g,excepted_endpoints,19462
dte_eco_1g,exceptions,9
dte_eco_1g,hold_slack_ns,0.005884
dte_eco_1g,max_delays_ns,1
dte_eco_1g,period_ns,1
dte_eco_1g,power_mw,173.29
dte_eco_1g,setup_slack_ns,0.017073
dte_eco_1g,synth_cells,62649
dte_eco_1g,timed_endpoints,54173
dte_eco_1g,wire_length_um,657713
dte_eco_fix,bench_copy_rate_pct,100
dte_eco_fix,bench_cycles,67424
dte_eco_fix,bench_final_copy_rate_pct,96.94
dte_eco_fix,bench_final_restart_copy_rate_pct,96.76
dte_eco_fix,bench_final_restart_interval_cycles,2048
dte_eco_fix,bench_final_restart_net_rate_pct,74.7
dte_eco_fix,bench_idle_end_ns,2027.6
dte_eco_fix,bench_idle_start_ns,27.8
dte_eco_fix,bench_load_copy_rate_pct,98.18
dte_eco_fix,bench_load_end_ns,26026.3
dte_eco_fix,bench_load_start_ns,3806.3
dte_eco_fix,bench_log_rate_pct,100
dte_eco_fix,bench_one_bank_log_rate_pct,99.47
dte_eco_fix,bench_out_of_range_miscount,0
dte_eco_fix,bench_pass0_copy_rate_pct,100
dte_eco_fix,bench_stride_log_rate_pct,100
dte_eco_fix,cell_area_um2,9162.48
dte_eco_fix,core_area_um2,51960.2
dte_eco_fix,die_area_um2,53987.4
dte_eco_fix,eco_cells_added_or_moved,4
dte_eco_fix,excepted_endpoints,19134
dte_eco_fix,exceptions,9
dte_eco_fix,hold_slack_ns,0.010017
dte_eco_fix,max_delays_ns,1
dte_eco_fix,period_ns,1.111
dte_eco_fix,power_mw,156.141
dte_eco_fix,setup_slack_ns,0.068127
dte_eco_fix,synth_cells,60995
dte_eco_fix,timed_endpoints,53353
dte_eco_fix,wire_length_um,619899
dte_eco_lp,bench_copy_rate_pct,100
dte_eco_lp,bench_cycles,67424
dte_eco_lp,bench_final_copy_rate_pct,96.94
dte_eco_lp,bench_final_restart_copy_rate_pct,96.76
dte_eco_lp,bench_final_restart_interval_cycles,2048
dte_eco_lp,bench_final_restart_net_rate_pct,74.7
dte_eco_lp,bench_idle_end_ns,2027.6
dte_eco_lp,bench_idle_start_ns,27.8
dte_eco_lp,bench_load_copy_rate_pct,98.18
dte_eco_lp,bench_load_end_ns,26026.3
dte_eco_lp,bench_load_start_ns,3806.3
dte_eco_lp,bench_log_rate_pct,100
dte_eco_lp,bench_one_bank_log_rate_pct,99.47
dte_eco_lp,bench_out_of_range_miscount,0
dte_eco_lp,bench_pass0_copy_rate_pct,100
dte_eco_lp,bench_stride_log_rate_pct,100
dte_eco_lp,cell_area_um2,9162.48
dte_eco_lp,core_area_um2,51960.2
dte_eco_lp,die_area_um2,53987.4
dte_eco_lp,excepted_endpoints,19134
dte_eco_lp,exceptions,9
dte_eco_lp,hold_slack_ns,0.010014
dte_eco_lp,max_delays_ns,1
dte_eco_lp,period_ns,1.111
dte_eco_lp,power_mw,156.002
dte_eco_lp,recovery_cells_added_removed_or_moved,0
dte_eco_lp,setup_slack_ns,0.025722
dte_eco_lp,synth_cells,60995
dte_eco_lp,timed_endpoints,53353
dte_eco_lp,wire_length_um,619899
dte_eco_sp,bench_copy_rate_pct,100
dte_eco_sp,bench_cycles,47228
dte_eco_sp,bench_final_copy_rate_pct,96.94
dte_eco_sp,bench_final_restart_copy_rate_pct,96.18
dte_eco_sp,bench_final_restart_interval_cycles,2048
dte_eco_sp,bench_final_restart_net_rate_pct,85.78
dte_eco_sp,bench_idle_end_ns,2027.6
dte_eco_sp,bench_idle_start_ns,27.8
dte_eco_sp,bench_load_end_ns,26026.3
dte_eco_sp,bench_load_start_ns,3806.3
dte_eco_sp,bench_log_rate_pct,100
dte_eco_sp,bench_one_bank_log_rate_pct,98.6
dte_eco_sp,bench_out_of_range_miscount,0
dte_eco_sp,bench_pass0_copy_rate_pct,100
dte_eco_sp,bench_stride_log_rate_pct,100
dte_eco_sp,cell_area_um2,9371.48
dte_eco_sp,core_area_um2,51960.2
dte_eco_sp,die_area_um2,53987.4
dte_eco_sp,eco_cells_added_or_moved,0
dte_eco_sp,eco_nets_rerouted,522
dte_eco_sp,excepted_endpoints,19568
dte_eco_sp,exceptions,9
dte_eco_sp,hold_slack_ns,0.010414
dte_eco_sp,max_delays_ns,1
dte_eco_sp,period_ns,1.111
dte_eco_sp,power_mw,157.051
dte_eco_sp,setup_slack_ns,-0.255191
dte_eco_sp,synth_cells,60991
dte_eco_sp,timed_endpoints,54244
dte_eco_sp,wire_length_um,641348
dte_fix,bench_copy_rate_pct,100
dte_fix,bench_cycles,67424
dte_fix,bench_final_copy_rate_pct,100
dte_fix,bench_final_restart_copy_rate_pct,99.47
dte_fix,bench_final_restart_interval_cycles,2048
dte_fix,bench_final_restart_net_rate_pct,99.47
dte_fix,bench_idle_end_ns,2027.6
dte_fix,bench_idle_start_ns,27.8
dte_fix,bench_load_copy_rate_pct,98.18
dte_fix,bench_load_end_ns,26026.3
dte_fix,bench_load_start_ns,3806.3
dte_fix,bench_log_rate_pct,100
dte_fix,bench_one_bank_log_rate_pct,99.47
dte_fix,bench_out_of_range_miscount,0
dte_fix,bench_pass0_copy_rate_pct,100
dte_fix,bench_stride_log_rate_pct,100
dte_fix,cell_area_um2,9135.03
dte_fix,core_area_um2,51960.2
dte_fix,die_area_um2,53987.4
dte_fix,eco_cells_added_or_moved,4
dte_fix,excepted_endpoints,19132
dte_fix,exceptions,9
dte_fix,hold_slack_ns,0.010315
dte_fix,max_delays_ns,1
dte_fix,period_ns,1.111
dte_fix,power_mw,156.088
dte_fix,setup_slack_ns,0.093291
dte_fix,synth_cells,60955
dte_fix,timed_endpoints,53348
dte_fix,wire_length_um,611550
dte_lp,bench_copy_rate_pct,100
dte_lp,bench_cycles,67424
dte_lp,bench_final_copy_rate_pct,100
dte_lp,bench_final_restart_copy_rate_pct,99.47
dte_lp,bench_final_restart_interval_cycles,2048
dte_lp,bench_final_restart_net_rate_pct,99.47
dte_lp,bench_idle_end_ns,2027.6
dte_lp,bench_idle_start_ns,27.8
dte_lp,bench_load_copy_rate_pct,98.18
dte_lp,bench_load_end_ns,26026.3
dte_lp,bench_load_start_ns,3806.3
dte_lp,bench_log_rate_pct,100
dte_lp,bench_one_bank_log_rate_pct,99.47
dte_lp,bench_out_of_range_miscount,0
dte_lp,bench_pass0_copy_rate_pct,100
dte_lp,bench_stride_log_rate_pct,100
dte_lp,cell_area_um2,9135.03
dte_lp,core_area_um2,51960.2
dte_lp,die_area_um2,53987.4
dte_lp,excepted_endpoints,19132
dte_lp,exceptions,9
dte_lp,hold_slack_ns,0.009883
dte_lp,max_delays_ns,1
dte_lp,period_ns,1.111
dte_lp,power_mw,155.944
dte_lp,recovery_cells_added_removed_or_moved,0
dte_lp,setup_slack_ns,0.026994
dte_lp,synth_cells,60955
dte_lp,timed_endpoints,53348
dte_lp,wire_length_um,611550
dte_sp,bench_copy_rate_pct,100
dte_sp,bench_cycles,67424
dte_sp,bench_final_copy_rate_pct,100
dte_sp,bench_final_restart_copy_rate_pct,99.47
dte_sp,bench_final_restart_interval_cycles,2048
dte_sp,bench_final_restart_net_rate_pct,99.47
dte_sp,bench_idle_end_ns,2027.6
dte_sp,bench_idle_start_ns,27.8
dte_sp,bench_load_copy_rate_pct,98.18
dte_sp,bench_load_end_ns,26026.3
dte_sp,bench_load_start_ns,3806.3
dte_sp,bench_log_rate_pct,100
dte_sp,bench_one_bank_log_rate_pct,99.47
dte_sp,bench_out_of_range_miscount,0
dte_sp,bench_pass0_copy_rate_pct,100
dte_sp,bench_stride_log_rate_pct,100
dte_sp,cell_area_um2,9256.49
dte_sp,core_area_um2,51960.2
dte_sp,die_area_um2,53987.4
dte_sp,excepted_endpoints,19328
dte_sp,exceptions,9
dte_sp,hold_slack_ns,0.015319
dte_sp,max_delays_ns,1
dte_sp,period_ns,1.111
dte_sp,power_mw,156.539
dte_sp,setup_slack_ns,0.02684
dte_sp,synth_cells,60955
dte_sp,timed_endpoints,53642
dte_sp,wire_length_um,645274
