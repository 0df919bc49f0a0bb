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
