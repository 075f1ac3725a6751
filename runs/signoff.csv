name,figure,value
neuro_tile,bench_sweep_cycles,270
neuro_tile,bench_updates_per_cycle,3.723
neuro_tile,cell_area_um2,486482
neuro_tile,core_area_um2,5.9403e+06
neuro_tile,die_area_um2,6.04904e+06
neuro_tile,excepted_endpoints,16264
neuro_tile,exceptions,10
neuro_tile,hold_slack_ns,0.100768
neuro_tile,max_delays_ns,12.658
neuro_tile,period_ns,13.157
neuro_tile,power_mw,131.204
neuro_tile,setup_slack_ns,1.33252
neuro_tile,synth_cells,23849
neuro_tile,timed_endpoints,45048
neuro_tile,wire_length_um,3.54471e+06
