name,figure,value
pqi,bench_cycles,72494
pqi,bench_pixels_per_cycle,1
pqi,cell_area_um2,10423.2
pqi,core_area_um2,149503
pqi,die_area_um2,154594
pqi,excepted_endpoints,8
pqi,exceptions,6
pqi,hold_slack_ns,0.012808
pqi,max_delays_ns,0.926
pqi,period_ns,0.926
pqi,power_mw,124.616
pqi,setup_slack_ns,0.03913
pqi,synth_cells,55987
pqi,timed_endpoints,54298
pqi,wire_length_um,552317
