name,figure,value
cpr_tile,cell_area_um2,2373.49
cpr_tile,core_area_um2,3729.27
cpr_tile,die_area_um2,3837.92
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.006486
cpr_tile,period_ns,1.0667
cpr_tile,power_mw,11.4055
cpr_tile,setup_slack_ns,0.037773
cpr_tile,synth_cells,14735
cpr_tile,timed_endpoints,8258
cpr_tile,wire_length_um,66854.5
cpr_tile_16gbd,cell_area_um2,2394.63
cpr_tile_16gbd,core_area_um2,3729.27
cpr_tile_16gbd,die_area_um2,3837.92
cpr_tile_16gbd,excepted_endpoints,0
cpr_tile_16gbd,exceptions,2
cpr_tile_16gbd,hold_slack_ns,0.008887
cpr_tile_16gbd,period_ns,1
cpr_tile_16gbd,power_mw,12.2746
cpr_tile_16gbd,setup_slack_ns,0.041072
cpr_tile_16gbd,synth_cells,15062
cpr_tile_16gbd,timed_endpoints,8258
cpr_tile_16gbd,wire_length_um,68667.8
cpr_tile_low_power,cell_area_um2,2516.97
cpr_tile_low_power,core_area_um2,3729.27
cpr_tile_low_power,die_area_um2,3837.92
cpr_tile_low_power,excepted_endpoints,0
cpr_tile_low_power,exceptions,2
cpr_tile_low_power,hold_slack_ns,0.004887
cpr_tile_low_power,period_ns,1.0667
cpr_tile_low_power,power_mw,9.3106
cpr_tile_low_power,setup_slack_ns,0.039274
cpr_tile_low_power,synth_cells,16061
cpr_tile_low_power,timed_endpoints,8336
cpr_tile_low_power,wire_length_um,73661.7
cpr_tile_spare,cell_area_um2,2397.75
cpr_tile_spare,core_area_um2,3729.27
cpr_tile_spare,die_area_um2,3837.92
cpr_tile_spare,excepted_endpoints,0
cpr_tile_spare,exceptions,2
cpr_tile_spare,hold_slack_ns,0.006614
cpr_tile_spare,period_ns,1.0667
cpr_tile_spare,power_mw,11.4066
cpr_tile_spare,setup_slack_ns,0.037424
cpr_tile_spare,synth_cells,14735
cpr_tile_spare,timed_endpoints,8258
cpr_tile_spare,wire_length_um,67013.8
gibli_cpr,bench_error_return_cycles,6
gibli_cpr,bench_loop_delay_cycles,11
gibli_cpr,bench_symbols_per_cycle,16
gibli_cpr,cell_area_um2,3361.7
gibli_cpr,core_area_um2,84059
gibli_cpr,die_area_um2,84214.1
gibli_cpr,excepted_endpoints,0
gibli_cpr,exceptions,2
gibli_cpr,hold_slack_ns,0.005145
gibli_cpr,period_ns,1.0667
gibli_cpr,power_mw,198.028
gibli_cpr,setup_slack_ns,0.072577
gibli_cpr,synth_cells,13159
gibli_cpr,timed_endpoints,18662
gibli_cpr,wire_length_um,461795
gibli_cpr_16gbd,bench_error_return_cycles,6
gibli_cpr_16gbd,bench_loop_delay_cycles,11
gibli_cpr_16gbd,bench_symbols_per_cycle,16
gibli_cpr_16gbd,cell_area_um2,3261.11
gibli_cpr_16gbd,core_area_um2,84059
gibli_cpr_16gbd,die_area_um2,84214.1
gibli_cpr_16gbd,excepted_endpoints,0
gibli_cpr_16gbd,exceptions,2
gibli_cpr_16gbd,hold_slack_ns,0.004266
gibli_cpr_16gbd,period_ns,1
gibli_cpr_16gbd,power_mw,212.879
gibli_cpr_16gbd,setup_slack_ns,0.054713
gibli_cpr_16gbd,synth_cells,13308
gibli_cpr_16gbd,timed_endpoints,18670
gibli_cpr_16gbd,wire_length_um,473989
gibli_cpr_eco,bench_error_return_cycles,6
gibli_cpr_eco,bench_loop_delay_cycles,11
gibli_cpr_eco,bench_symbols_per_cycle,16
gibli_cpr_eco,cell_area_um2,3368.77
gibli_cpr_eco,core_area_um2,84059
gibli_cpr_eco,die_area_um2,84214.1
gibli_cpr_eco,excepted_endpoints,0
gibli_cpr_eco,exceptions,2
gibli_cpr_eco,hold_slack_ns,0.005463
gibli_cpr_eco,period_ns,1.0667
gibli_cpr_eco,power_mw,198.137
gibli_cpr_eco,setup_slack_ns,0.066777
gibli_cpr_eco,synth_cells,13101
gibli_cpr_eco,timed_endpoints,18670
gibli_cpr_eco,wire_length_um,464673
gibli_cpr_low_power,bench_error_return_cycles,6
gibli_cpr_low_power,bench_loop_delay_cycles,11
gibli_cpr_low_power,bench_symbols_per_cycle,16
gibli_cpr_low_power,cell_area_um2,3534.72
gibli_cpr_low_power,core_area_um2,84059
gibli_cpr_low_power,die_area_um2,84214.1
gibli_cpr_low_power,excepted_endpoints,0
gibli_cpr_low_power,exceptions,2
gibli_cpr_low_power,hold_slack_ns,0.010966
gibli_cpr_low_power,period_ns,1.0667
gibli_cpr_low_power,power_mw,164.377
gibli_cpr_low_power,setup_slack_ns,0.048321
gibli_cpr_low_power,synth_cells,13614
gibli_cpr_low_power,timed_endpoints,18674
gibli_cpr_low_power,wire_length_um,450365
gibli_cpr_restart,bench_error_return_cycles,6
gibli_cpr_restart,bench_loop_delay_cycles,11
gibli_cpr_restart,bench_symbols_per_cycle,16
gibli_cpr_restart,cell_area_um2,3448.37
gibli_cpr_restart,core_area_um2,84059
gibli_cpr_restart,die_area_um2,84214.1
gibli_cpr_restart,excepted_endpoints,0
gibli_cpr_restart,exceptions,2
gibli_cpr_restart,hold_slack_ns,0.004261
gibli_cpr_restart,period_ns,1.0667
gibli_cpr_restart,power_mw,198.159
gibli_cpr_restart,setup_slack_ns,0.066736
gibli_cpr_restart,synth_cells,13236
gibli_cpr_restart,timed_endpoints,18674
gibli_cpr_restart,wire_length_um,465429
gibli_cpr_spare,bench_error_return_cycles,6
gibli_cpr_spare,bench_loop_delay_cycles,11
gibli_cpr_spare,bench_symbols_per_cycle,16
gibli_cpr_spare,cell_area_um2,3448.37
gibli_cpr_spare,core_area_um2,84059
gibli_cpr_spare,die_area_um2,84214.1
gibli_cpr_spare,excepted_endpoints,0
gibli_cpr_spare,exceptions,2
gibli_cpr_spare,hold_slack_ns,0.006595
gibli_cpr_spare,period_ns,1.0667
gibli_cpr_spare,power_mw,198.156
gibli_cpr_spare,setup_slack_ns,0.066802
gibli_cpr_spare,synth_cells,13101
gibli_cpr_spare,timed_endpoints,18670
gibli_cpr_spare,wire_length_um,465040
