name,figure,value
neuro_tile,bench_sweep_cycles,270
neuro_tile,bench_updates_per_cycle,3.723
neuro_tile,cell_area_um2,486807
neuro_tile,core_area_um2,5.9403e+06
neuro_tile,die_area_um2,6.04904e+06
neuro_tile,excepted_endpoints,16292
neuro_tile,exceptions,10
neuro_tile,hold_slack_ns,0.048433
neuro_tile,max_delays_ns,12.658
neuro_tile,period_ns,13.157
neuro_tile,power_mw,129.146
neuro_tile,setup_slack_ns,1.92092
neuro_tile,synth_cells,24422
neuro_tile,timed_endpoints,45062
neuro_tile,wire_length_um,3.50157e+06
neuro_tile_compact,bench_sweep_cycles,270
neuro_tile_compact,bench_updates_per_cycle,3.723
neuro_tile_compact,cell_area_um2,493122
neuro_tile_compact,core_area_um2,4.8332e+06
neuro_tile_compact,die_area_um2,4.93133e+06
neuro_tile_compact,excepted_endpoints,16272
neuro_tile_compact,exceptions,10
neuro_tile_compact,hold_slack_ns,0.049346
neuro_tile_compact,max_delays_ns,12.658
neuro_tile_compact,period_ns,12.658
neuro_tile_compact,power_mw,132.973
neuro_tile_compact,setup_slack_ns,2.54687
neuro_tile_compact,synth_cells,24422
neuro_tile_compact,timed_endpoints,45052
neuro_tile_compact,wire_length_um,3.63183e+06
neuro_tile_eco79,bench_sweep_cycles,270
neuro_tile_eco79,bench_updates_per_cycle,3.723
neuro_tile_eco79,cell_area_um2,491249
neuro_tile_eco79,cells_changed,549
neuro_tile_eco79,core_area_um2,5.9403e+06
neuro_tile_eco79,die_area_um2,6.04904e+06
neuro_tile_eco79,excepted_endpoints,16292
neuro_tile_eco79,exceptions,10
neuro_tile_eco79,hold_slack_ns,0.048457
neuro_tile_eco79,max_delays_ns,12.658
neuro_tile_eco79,period_ns,12.658
neuro_tile_eco79,power_mw,131.356
neuro_tile_eco79,setup_slack_ns,1.64642
neuro_tile_eco79,synth_cells,24422
neuro_tile_eco79,timed_endpoints,45062
neuro_tile_eco79,wire_length_um,3.50354e+06
neuro_tile_eco95,bench_sweep_cycles,270
neuro_tile_eco95,bench_updates_per_cycle,3.723
neuro_tile_eco95,cell_area_um2,486862
neuro_tile_eco95,cells_changed,15
neuro_tile_eco95,core_area_um2,5.9403e+06
neuro_tile_eco95,die_area_um2,6.04904e+06
neuro_tile_eco95,excepted_endpoints,16292
neuro_tile_eco95,exceptions,10
neuro_tile_eco95,hold_slack_ns,0.048433
neuro_tile_eco95,max_delays_ns,12.658
neuro_tile_eco95,period_ns,10.526
neuro_tile_eco95,power_mw,143.178
neuro_tile_eco95,setup_slack_ns,0.239529
neuro_tile_eco95,synth_cells,24422
neuro_tile_eco95,timed_endpoints,45062
neuro_tile_eco95,wire_length_um,3.50159e+06
neuro_tile_lp,bench_sweep_cycles,270
neuro_tile_lp,bench_updates_per_cycle,3.723
neuro_tile_lp,cell_area_um2,483786
neuro_tile_lp,core_area_um2,5.9403e+06
neuro_tile_lp,die_area_um2,6.04904e+06
neuro_tile_lp,excepted_endpoints,16268
neuro_tile_lp,exceptions,10
neuro_tile_lp,hold_slack_ns,0.050312
neuro_tile_lp,max_delays_ns,12.658
neuro_tile_lp,period_ns,12.658
neuro_tile_lp,power_mw,128.546
neuro_tile_lp,setup_slack_ns,1.86419
neuro_tile_lp,synth_cells,24337
neuro_tile_lp,timed_endpoints,45086
neuro_tile_lp,wire_length_um,3.64072e+06
