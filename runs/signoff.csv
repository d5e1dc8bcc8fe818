name,figure,value
dpd_tile,bench_codes_per_cycle,16
dpd_tile,bench_cycles,2763
dpd_tile,cell_area_um2,3067.08
dpd_tile,core_area_um2,4895.15
dpd_tile,die_area_um2,4895.15
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.00156
dpd_tile,period_ns,0.83333
dpd_tile,power_mw,11.6524
dpd_tile,setup_slack_ns,0.002043
dpd_tile,synth_cells,18233
dpd_tile,timed_endpoints,12174
dpd_tile,wire_length_um,88094
dpd_tile_s7,bench_codes_per_cycle,16
dpd_tile_s7,bench_cycles,2763
dpd_tile_s7,cell_area_um2,3061.35
dpd_tile_s7,core_area_um2,4898.88
dpd_tile_s7,die_area_um2,4898.88
dpd_tile_s7,excepted_endpoints,0
dpd_tile_s7,exceptions,2
dpd_tile_s7,hold_slack_ns,0.004414
dpd_tile_s7,period_ns,0.83333
dpd_tile_s7,power_mw,11.5866
dpd_tile_s7,setup_slack_ns,0.001601
dpd_tile_s7,synth_cells,18233
dpd_tile_s7,timed_endpoints,12174
dpd_tile_s7,wire_length_um,87505.6
dpd_top,bench_codes_per_cycle,16
dpd_top,bench_cycles,2763
dpd_top,cell_area_um2,1476.97
dpd_top,core_area_um2,101938
dpd_top,die_area_um2,109507
dpd_top,excepted_endpoints,282
dpd_top,exceptions,16
dpd_top,hold_slack_ns,0.010061
dpd_top,max_delays_ns,3.66666
dpd_top,period_ns,0.83333
dpd_top,power_mw,198.248
dpd_top,setup_slack_ns,0.044242
dpd_top,synth_cells,6657
dpd_top,timed_endpoints,20501
dpd_top,wire_length_um,110573
dpd_top_c512,bench_codes_per_cycle,16
dpd_top_c512,bench_cycles,2754
dpd_top_c512,cell_area_um2,1725.79
dpd_top_c512,core_area_um2,101938
dpd_top_c512,die_area_um2,115538
dpd_top_c512,excepted_endpoints,290
dpd_top_c512,exceptions,16
dpd_top_c512,hold_slack_ns,0.00995
dpd_top_c512,max_delays_ns,3.66666
dpd_top_c512,period_ns,0.83333
dpd_top_c512,power_mw,204.216
dpd_top_c512,setup_slack_ns,0.048537
dpd_top_c512,synth_cells,7443
dpd_top_c512,timed_endpoints,22000
dpd_top_c512,wire_length_um,172473
dpd_top_eco,bench_codes_per_cycle,16
dpd_top_eco,bench_cycles,2763
dpd_top_eco,cell_area_um2,1478.73
dpd_top_eco,core_area_um2,101938
dpd_top_eco,die_area_um2,109507
dpd_top_eco,excepted_endpoints,282
dpd_top_eco,exceptions,16
dpd_top_eco,hold_slack_ns,0.010107
dpd_top_eco,max_delays_ns,3.66666
dpd_top_eco,period_ns,0.83333
dpd_top_eco,power_mw,197.947
dpd_top_eco,setup_slack_ns,0.043902
dpd_top_eco,synth_cells,6646
dpd_top_eco,timed_endpoints,20501
dpd_top_eco,wire_length_um,111327
dpd_top_s7,bench_codes_per_cycle,16
dpd_top_s7,bench_cycles,2763
dpd_top_s7,cell_area_um2,1567.04
dpd_top_s7,core_area_um2,101976
dpd_top_s7,die_area_um2,109338
dpd_top_s7,excepted_endpoints,282
dpd_top_s7,exceptions,16
dpd_top_s7,hold_slack_ns,0.009234
dpd_top_s7,max_delays_ns,3.66666
dpd_top_s7,period_ns,0.83333
dpd_top_s7,power_mw,197.354
dpd_top_s7,setup_slack_ns,0.038738
dpd_top_s7,synth_cells,6657
dpd_top_s7,timed_endpoints,20501
dpd_top_s7,wire_length_um,102999
