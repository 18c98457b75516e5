name,figure,value
ipm_tile,bench_iter_cycles,20766
ipm_tile,cell_area_um2,298452
ipm_tile,core_area_um2,465351
ipm_tile,die_area_um2,481011
ipm_tile,excepted_endpoints,0
ipm_tile,exceptions,4
ipm_tile,hold_slack_ns,0.115628
ipm_tile,period_ns,12
ipm_tile,power_mw,15.4225
ipm_tile,setup_slack_ns,0.381265
ipm_tile,synth_cells,22196
ipm_tile,timed_endpoints,23104
ipm_tile,wire_length_um,1.42373e+06
ipm_top,bench_iter_cycles,20766
ipm_top,cell_area_um2,515778
ipm_top,core_area_um2,8.77952e+06
ipm_top,die_area_um2,8.91195e+06
ipm_top,excepted_endpoints,626
ipm_top,exceptions,16
ipm_top,hold_slack_ns,0.092565
ipm_top,max_delays_ns,12
ipm_top,period_ns,12
ipm_top,power_mw,194.116
ipm_top,setup_slack_ns,0.616579
ipm_top,synth_cells,37186
ipm_top,timed_endpoints,24982
ipm_top,wire_length_um,3.90468e+06
