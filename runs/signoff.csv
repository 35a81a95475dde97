name,figure,value
vxu_tile,bench_cycles,20000
vxu_tile,bench_ops_per_kcycle,1000
vxu_tile,cell_area_um2,3643.12
vxu_tile,core_area_um2,5543.9
vxu_tile,die_area_um2,5715.94
vxu_tile,excepted_endpoints,0
vxu_tile,exceptions,1
vxu_tile,hold_slack_ns,0.008988
vxu_tile,period_ns,0.68
vxu_tile,power_mw,16.7271
vxu_tile,setup_slack_ns,0.010667
vxu_tile,synth_cells,23132
vxu_tile,timed_endpoints,13713
vxu_tile,wire_length_um,122406
vxu_tile_spare,bench_cycles,20000
vxu_tile_spare,bench_ops_per_kcycle,1000
vxu_tile_spare,cell_area_um2,3709.34
vxu_tile_spare,core_area_um2,5543.9
vxu_tile_spare,die_area_um2,5715.94
vxu_tile_spare,excepted_endpoints,0
vxu_tile_spare,exceptions,1
vxu_tile_spare,hold_slack_ns,0.007868
vxu_tile_spare,period_ns,0.68
vxu_tile_spare,power_mw,16.7365
vxu_tile_spare,setup_slack_ns,0.009203
vxu_tile_spare,synth_cells,23132
vxu_tile_spare,timed_endpoints,13713
vxu_tile_spare,wire_length_um,123297
vxu_top,bench_cycles,20000
vxu_top,bench_ops_per_kcycle,1000
vxu_top,cell_area_um2,3103.59
vxu_top,core_area_um2,65605.8
vxu_top,die_area_um2,66945.8
vxu_top,excepted_endpoints,76
vxu_top,exceptions,3
vxu_top,hold_slack_ns,0.007291
vxu_top,period_ns,0.68
vxu_top,power_mw,155.399
vxu_top,setup_slack_ns,0.017677
vxu_top,synth_cells,10210
vxu_top,timed_endpoints,26050
vxu_top,wire_length_um,305609
vxu_top4,bench_cycles,20000
vxu_top4,bench_ops_per_kcycle,500
vxu_top4,cell_area_um2,2826.06
vxu_top4,core_area_um2,35406.3
vxu_top4,die_area_um2,36611
vxu_top4,excepted_endpoints,44
vxu_top4,exceptions,3
vxu_top4,hold_slack_ns,0.00171
vxu_top4,period_ns,0.68
vxu_top4,power_mw,79.3661
vxu_top4,setup_slack_ns,0.035083
vxu_top4,synth_cells,10528
vxu_top4,timed_endpoints,27094
vxu_top4,top_power_mw,12.4576
vxu_top4,wire_length_um,146567
vxu_top4_port,bench_cycles,20000
vxu_top4_port,bench_ops_per_kcycle,500
vxu_top4_port,cell_area_um2,2927.3
vxu_top4_port,core_area_um2,35406.3
vxu_top4_port,die_area_um2,36611
vxu_top4_port,excepted_endpoints,44
vxu_top4_port,exceptions,3
vxu_top4_port,hold_slack_ns,0.002071
vxu_top4_port,period_ns,0.68
vxu_top4_port,power_mw,79.3225
vxu_top4_port,setup_slack_ns,0
vxu_top4_port,synth_cells,10487
vxu_top4_port,timed_endpoints,26956
vxu_top4_port,top_power_mw,12.3763
vxu_top4_port,wire_length_um,143786
vxu_top4_spare,bench_cycles,20000
vxu_top4_spare,bench_ops_per_kcycle,500
vxu_top4_spare,cell_area_um2,2910.28
vxu_top4_spare,core_area_um2,35406.3
vxu_top4_spare,die_area_um2,36611
vxu_top4_spare,excepted_endpoints,44
vxu_top4_spare,exceptions,3
vxu_top4_spare,hold_slack_ns,0.001781
vxu_top4_spare,period_ns,0.68
vxu_top4_spare,power_mw,79.481
vxu_top4_spare,setup_slack_ns,0.048134
vxu_top4_spare,synth_cells,10557
vxu_top4_spare,timed_endpoints,27094
vxu_top4_spare,top_power_mw,12.5348
vxu_top4_spare,wire_length_um,147709
vxu_top_eco,bench_cycles,20000
vxu_top_eco,bench_ops_per_kcycle,1000
vxu_top_eco,cell_area_um2,3107.23
vxu_top_eco,core_area_um2,65605.8
vxu_top_eco,die_area_um2,66945.8
vxu_top_eco,excepted_endpoints,76
vxu_top_eco,exceptions,3
vxu_top_eco,hold_slack_ns,0.007274
vxu_top_eco,period_ns,0.68
vxu_top_eco,power_mw,155.404
vxu_top_eco,setup_slack_ns,0.015358
vxu_top_eco,synth_cells,10166
vxu_top_eco,timed_endpoints,26050
vxu_top_eco,wire_length_um,306143
vxu_top_port,bench_cycles,20000
vxu_top_port,bench_ops_per_kcycle,1000
vxu_top_port,cell_area_um2,3098.02
vxu_top_port,core_area_um2,65605.8
vxu_top_port,die_area_um2,66945.8
vxu_top_port,excepted_endpoints,76
vxu_top_port,exceptions,3
vxu_top_port,hold_slack_ns,0.001522
vxu_top_port,period_ns,0.68
vxu_top_port,power_mw,155.229
vxu_top_port,setup_slack_ns,0
vxu_top_port,synth_cells,10220
vxu_top_port,timed_endpoints,25932
vxu_top_port,top_power_mw,21.3363
vxu_top_port,wire_length_um,310627
vxu_top_respin,bench_cycles,20000
vxu_top_respin,bench_ops_per_kcycle,1000
vxu_top_respin,cell_area_um2,2837.63
vxu_top_respin,core_area_um2,65605.8
vxu_top_respin,die_area_um2,66945.8
vxu_top_respin,excepted_endpoints,76
vxu_top_respin,exceptions,3
vxu_top_respin,hold_slack_ns,9.7e-05
vxu_top_respin,period_ns,0.68
vxu_top_respin,power_mw,154.751
vxu_top_respin,setup_slack_ns,0.0163
vxu_top_respin,synth_cells,10166
vxu_top_respin,timed_endpoints,26050
vxu_top_respin,top_power_mw,20.9341
vxu_top_respin,wire_length_um,302490
vxu_top_spare,bench_cycles,20000
vxu_top_spare,bench_ops_per_kcycle,1000
vxu_top_spare,cell_area_um2,3023.89
vxu_top_spare,core_area_um2,65605.8
vxu_top_spare,die_area_um2,66945.8
vxu_top_spare,excepted_endpoints,76
vxu_top_spare,exceptions,3
vxu_top_spare,hold_slack_ns,0.00484
vxu_top_spare,period_ns,0.68
vxu_top_spare,power_mw,154.81
vxu_top_spare,setup_slack_ns,0.025684
vxu_top_spare,synth_cells,10166
vxu_top_spare,timed_endpoints,26050
vxu_top_spare,top_power_mw,20.918
vxu_top_spare,wire_length_um,303193
