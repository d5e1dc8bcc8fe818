name,figure,value
dpd_tile,bench_codes_per_cycle,16
dpd_tile,bench_cycles,2751
dpd_tile,cell_area_um2,3014.12
dpd_tile,core_area_um2,4938.07
dpd_tile,die_area_um2,4938.07
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.003547
dpd_tile,period_ns,0.88889
dpd_tile,power_mw,11.7071
dpd_tile,setup_slack_ns,0.001022
dpd_tile,synth_cells,17436
dpd_tile,timed_endpoints,12858
dpd_tile,wire_length_um,86424
dpd_top,bench_codes_per_cycle,16
dpd_top,bench_cycles,2751
dpd_top,cell_area_um2,1469.78
dpd_top,core_area_um2,102622
dpd_top,die_area_um2,109421
dpd_top,excepted_endpoints,250
dpd_top,exceptions,16
dpd_top,hold_slack_ns,0.010128
dpd_top,max_delays_ns,3.77778
dpd_top,period_ns,0.88889
dpd_top,power_mw,211.993
dpd_top,setup_slack_ns,0.07445
dpd_top,synth_cells,6555
dpd_top,timed_endpoints,20968
dpd_top,wire_length_um,106802
