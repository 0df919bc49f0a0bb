name,figure,value
xbar_tile,bench_bank_write_pct,100
xbar_tile,bench_cycles,4076
xbar_tile,bench_steady_end_ns,3626.1
xbar_tile,bench_steady_start_ns,30.6
xbar_tile,cell_area_um2,2892.41
xbar_tile,core_area_um2,5282.86
xbar_tile,die_area_um2,5393.43
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.00544
xbar_tile,period_ns,0.941
xbar_tile,power_mw,13.7396
xbar_tile,setup_slack_ns,0.014192
xbar_tile,synth_cells,15832
xbar_tile,timed_endpoints,18940
xbar_tile,wire_length_um,123210
xbar_tile-clock,bench_bank_write_pct,100
xbar_tile-clock,bench_cycles,4076
xbar_tile-clock,bench_steady_end_ns,3626.1
xbar_tile-clock,bench_steady_start_ns,30.6
xbar_tile-clock,cell_area_um2,2930.07
xbar_tile-clock,core_area_um2,5282.86
xbar_tile-clock,die_area_um2,5393.43
xbar_tile-clock,excepted_endpoints,0
xbar_tile-clock,exceptions,2
xbar_tile-clock,hold_slack_ns,0.006975
xbar_tile-clock,period_ns,0.941
xbar_tile-clock,power_mw,12.1374
xbar_tile-clock,setup_slack_ns,0.006331
xbar_tile-clock,synth_cells,15832
xbar_tile-clock,timed_endpoints,18940
xbar_tile-clock,wire_length_um,123715
xbar_tile-power,bench_bank_write_pct,100
xbar_tile-power,bench_cycles,4076
xbar_tile-power,bench_steady_end_ns,3626.1
xbar_tile-power,bench_steady_start_ns,30.6
xbar_tile-power,cell_area_um2,2926.91
xbar_tile-power,core_area_um2,5282.86
xbar_tile-power,die_area_um2,5393.43
xbar_tile-power,excepted_endpoints,0
xbar_tile-power,exceptions,2
xbar_tile-power,hold_slack_ns,0.005435
xbar_tile-power,period_ns,0.941
xbar_tile-power,power_mw,13.6442
xbar_tile-power,setup_slack_ns,0.014184
xbar_tile-power,synth_cells,15832
xbar_tile-power,timed_endpoints,18940
xbar_tile-power,wire_length_um,123335
xbar_tile-spare,bench_bank_write_pct,100
xbar_tile-spare,bench_cycles,4076
xbar_tile-spare,bench_steady_end_ns,3626.1
xbar_tile-spare,bench_steady_start_ns,30.6
xbar_tile-spare,cell_area_um2,2926.91
xbar_tile-spare,core_area_um2,5282.86
xbar_tile-spare,die_area_um2,5393.43
xbar_tile-spare,excepted_endpoints,0
xbar_tile-spare,exceptions,2
xbar_tile-spare,hold_slack_ns,0.005435
xbar_tile-spare,period_ns,0.941
xbar_tile-spare,power_mw,13.74
xbar_tile-spare,setup_slack_ns,0.014183
xbar_tile-spare,synth_cells,15832
xbar_tile-spare,timed_endpoints,18940
xbar_tile-spare,wire_length_um,123335
xbar_tile_1200,bench_bank_write_pct,100
xbar_tile_1200,bench_cycles,4076
xbar_tile_1200,bench_steady_end_ns,3210
xbar_tile_1200,bench_steady_start_ns,27.1
xbar_tile_1200,cell_area_um2,2948.05
xbar_tile_1200,core_area_um2,5282.86
xbar_tile_1200,die_area_um2,5393.43
xbar_tile_1200,excepted_endpoints,8
xbar_tile_1200,exceptions,4
xbar_tile_1200,hold_slack_ns,0.007886
xbar_tile_1200,period_ns,0.833
xbar_tile_1200,power_mw,13.9175
xbar_tile_1200,setup_slack_ns,0.014808
xbar_tile_1200,synth_cells,15832
xbar_tile_1200,timed_endpoints,18932
xbar_tile_1200,wire_length_um,124031
xbar_top,bench_bank_write_pct,100
xbar_top,bench_cycles,4076
xbar_top,bench_steady_end_ns,3626.1
xbar_top,bench_steady_start_ns,30.6
xbar_top,cell_area_um2,4182.61
xbar_top,core_area_um2,63265.5
xbar_top,die_area_um2,64094.1
xbar_top,excepted_endpoints,4
xbar_top,exceptions,8
xbar_top,hold_slack_ns,0.007917
xbar_top,max_delays_ns,2.941
xbar_top,period_ns,0.941
xbar_top,power_mw,128.228
xbar_top,setup_slack_ns,0.00925
xbar_top,synth_cells,20565
xbar_top,timed_endpoints,28746
xbar_top,wire_length_um,352143
xbar_top-clock,bench_bank_write_pct,100
xbar_top-clock,bench_cycles,4074
xbar_top-clock,bench_steady_end_ns,3626.1
xbar_top-clock,bench_steady_start_ns,30.6
xbar_top-clock,cell_area_um2,4221.29
xbar_top-clock,core_area_um2,63265.5
xbar_top-clock,die_area_um2,64094.1
xbar_top-clock,excepted_endpoints,4
xbar_top-clock,exceptions,8
xbar_top-clock,hold_slack_ns,0.008086
xbar_top-clock,max_delays_ns,2.941
xbar_top-clock,period_ns,0.941
xbar_top-clock,power_mw,113.982
xbar_top-clock,setup_slack_ns,0.00888
xbar_top-clock,synth_cells,20531
xbar_top-clock,timed_endpoints,28746
xbar_top-clock,wire_length_um,353070
xbar_top-eco,bench_bank_write_pct,100
xbar_top-eco,bench_cycles,4074
xbar_top-eco,bench_steady_end_ns,3626.1
xbar_top-eco,bench_steady_start_ns,30.6
xbar_top-eco,cell_area_um2,4190.28
xbar_top-eco,core_area_um2,63265.5
xbar_top-eco,die_area_um2,64094.1
xbar_top-eco,excepted_endpoints,4
xbar_top-eco,exceptions,8
xbar_top-eco,hold_slack_ns,0.007918
xbar_top-eco,max_delays_ns,2.941
xbar_top-eco,period_ns,0.941
xbar_top-eco,power_mw,128.232
xbar_top-eco,setup_slack_ns,0.009187
xbar_top-eco,synth_cells,20711
xbar_top-eco,timed_endpoints,28746
xbar_top-eco,wire_length_um,352842
xbar_top-metal,bench_bank_write_pct,100
xbar_top-metal,bench_cycles,4074
xbar_top-metal,bench_steady_end_ns,3626.1
xbar_top-metal,bench_steady_start_ns,30.6
xbar_top-metal,cell_area_um2,4251.31
xbar_top-metal,core_area_um2,63265.5
xbar_top-metal,die_area_um2,64094.1
xbar_top-metal,excepted_endpoints,4
xbar_top-metal,exceptions,8
xbar_top-metal,hold_slack_ns,0.007919
xbar_top-metal,max_delays_ns,2.941
xbar_top-metal,period_ns,0.941
xbar_top-metal,power_mw,128.236
xbar_top-metal,setup_slack_ns,0.00915
xbar_top-metal,synth_cells,20531
xbar_top-metal,timed_endpoints,28746
xbar_top-metal,wire_length_um,353193
xbar_top-power,bench_bank_write_pct,100
xbar_top-power,bench_cycles,4074
xbar_top-power,bench_steady_end_ns,3626.1
xbar_top-power,bench_steady_start_ns,30.6
xbar_top-power,cell_area_um2,4245.21
xbar_top-power,core_area_um2,63265.5
xbar_top-power,die_area_um2,64094.1
xbar_top-power,excepted_endpoints,4
xbar_top-power,exceptions,8
xbar_top-power,hold_slack_ns,0.007919
xbar_top-power,max_delays_ns,2.941
xbar_top-power,period_ns,0.941
xbar_top-power,power_mw,127.42
xbar_top-power,setup_slack_ns,0.010169
xbar_top-power,synth_cells,20531
xbar_top-power,timed_endpoints,28746
xbar_top-power,wire_length_um,353056
xbar_top-reset,bench_bank_write_pct,100
xbar_top-reset,bench_cycles,4074
xbar_top-reset,bench_steady_end_ns,3626.1
xbar_top-reset,bench_steady_start_ns,30.6
xbar_top-reset,cell_area_um2,4206.1
xbar_top-reset,core_area_um2,63265.5
xbar_top-reset,die_area_um2,64094.1
xbar_top-reset,excepted_endpoints,4
xbar_top-reset,exceptions,8
xbar_top-reset,hold_slack_ns,0.008016
xbar_top-reset,max_delays_ns,2.941
xbar_top-reset,period_ns,0.941
xbar_top-reset,power_mw,114.102
xbar_top-reset,setup_slack_ns,0.013325
xbar_top-reset,synth_cells,20540
xbar_top-reset,timed_endpoints,28746
xbar_top-reset,wire_length_um,360151
xbar_top-spare,bench_bank_write_pct,100
xbar_top-spare,bench_cycles,4074
xbar_top-spare,bench_steady_end_ns,3626.1
xbar_top-spare,bench_steady_start_ns,30.6
xbar_top-spare,cell_area_um2,4251.31
xbar_top-spare,core_area_um2,63265.5
xbar_top-spare,die_area_um2,64094.1
xbar_top-spare,excepted_endpoints,4
xbar_top-spare,exceptions,8
xbar_top-spare,hold_slack_ns,0.007919
xbar_top-spare,max_delays_ns,2.941
xbar_top-spare,period_ns,0.941
xbar_top-spare,power_mw,128.236
xbar_top-spare,setup_slack_ns,0.009154
xbar_top-spare,synth_cells,20711
xbar_top-spare,timed_endpoints,28746
xbar_top-spare,wire_length_um,353062
