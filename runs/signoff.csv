name,figure,value
ipm_tile,bench_iter_cycles,23896
ipm_tile,cell_area_um2,298452
ipm_tile,core_area_um2,465351
ipm_tile,die_area_um2,481011
ipm_tile,excepted_endpoints,0
ipm_tile,exceptions,4
ipm_tile,hold_slack_ns,0.115628
ipm_tile,period_ns,12
ipm_tile,power_mw,15.093
ipm_tile,setup_slack_ns,0.381265
ipm_tile,synth_cells,22196
ipm_tile,timed_endpoints,23104
ipm_tile,wire_length_um,1.42373e+06
