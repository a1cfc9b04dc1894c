name,figure,value
pqi,bench_cycles,72510
pqi,bench_pixels_per_cycle,1
pqi,cell_area_um2,10728.1
pqi,core_area_um2,149503
pqi,die_area_um2,154594
pqi,excepted_endpoints,8
pqi,exceptions,5
pqi,hold_slack_ns,0.013384
pqi,max_delays_ns,0.926
pqi,period_ns,0.926
pqi,power_mw,61.6628
pqi,setup_slack_ns,0.030561
pqi,synth_cells,55541
pqi,timed_endpoints,68217
pqi,wire_length_um,572829
pqi7,bench_cycles,72482
pqi7,bench_pixels_per_cycle,1
pqi7,cell_area_um2,9556.62
pqi7,core_area_um2,115974
pqi7,die_area_um2,120462
pqi7,excepted_endpoints,8
pqi7,exceptions,5
pqi7,hold_slack_ns,0.012599
pqi7,max_delays_ns,0.926
pqi7,period_ns,0.926
pqi7,power_mw,51.1843
pqi7,setup_slack_ns,0.051373
pqi7,synth_cells,50236
pqi7,timed_endpoints,61277
pqi7,wire_length_um,453255
pqi_eco,bench_cycles,72510
pqi_eco,bench_pixels_per_cycle,1
pqi_eco,cell_area_um2,10704.1
pqi_eco,core_area_um2,149503
pqi_eco,die_area_um2,154594
pqi_eco,excepted_endpoints,8
pqi_eco,exceptions,5
pqi_eco,hold_slack_ns,0.011103
pqi_eco,max_delays_ns,0.926
pqi_eco,period_ns,0.926
pqi_eco,power_mw,61.6134
pqi_eco,setup_slack_ns,0.037099
pqi_eco,synth_cells,55080
pqi_eco,timed_endpoints,67863
pqi_eco,wire_length_um,549775
pqi_rev2,bench_cycles,72510
pqi_rev2,bench_pixels_per_cycle,1
pqi_rev2,cell_area_um2,10744.3
pqi_rev2,core_area_um2,133895
pqi_rev2,die_area_um2,138871
pqi_rev2,excepted_endpoints,8
pqi_rev2,exceptions,5
pqi_rev2,hold_slack_ns,0.011042
pqi_rev2,max_delays_ns,0.926
pqi_rev2,period_ns,0.926
pqi_rev2,power_mw,62.0271
pqi_rev2,setup_slack_ns,0.050845
pqi_rev2,synth_cells,55541
pqi_rev2,timed_endpoints,68217
pqi_rev2,wire_length_um,558001
pqi_rev2_eco,bench_cycles,72510
pqi_rev2_eco,bench_pixels_per_cycle,1
pqi_rev2_eco,cell_area_um2,10672
pqi_rev2_eco,core_area_um2,133895
pqi_rev2_eco,die_area_um2,138871
pqi_rev2_eco,excepted_endpoints,8
pqi_rev2_eco,exceptions,5
pqi_rev2_eco,hold_slack_ns,0.012209
pqi_rev2_eco,max_delays_ns,0.926
pqi_rev2_eco,period_ns,0.926
pqi_rev2_eco,power_mw,61.7074
pqi_rev2_eco,setup_slack_ns,0.042893
pqi_rev2_eco,synth_cells,55080
pqi_rev2_eco,timed_endpoints,67863
pqi_rev2_eco,wire_length_um,542869
