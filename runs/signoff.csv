name,figure,value
ipm_tile,bench_iter_cycles,20766
ipm_tile,cell_area_um2,298616
ipm_tile,core_area_um2,465351
ipm_tile,die_area_um2,481015
ipm_tile,excepted_endpoints,0
ipm_tile,exceptions,3
ipm_tile,hold_slack_ns,0.077995
ipm_tile,period_ns,12
ipm_tile,power_mw,10.2955
ipm_tile,setup_slack_ns,0.815055
ipm_tile,synth_cells,22504
ipm_tile,timed_endpoints,29080
ipm_tile,wire_length_um,1.40243e+06
ipm_top,bench_iter_cycles,20766
ipm_top,cell_area_um2,386089
ipm_top,core_area_um2,8.77952e+06
ipm_top,die_area_um2,8.91195e+06
ipm_top,excepted_endpoints,17516
ipm_top,exceptions,17
ipm_top,hold_slack_ns,0.080651
ipm_top,max_delays_ns,37
ipm_top,period_ns,12
ipm_top,power_mw,135.651
ipm_top,setup_slack_ns,0.288338
ipm_top,synth_cells,33724
ipm_top,timed_endpoints,29921
ipm_top,wire_length_um,3.57494e+06
