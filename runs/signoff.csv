name,figure,value
octant_concentrator,bench_crossing_cycles,8
octant_concentrator,bench_l1_latency_cycles,12
octant_concentrator,cell_area_um2,884711
octant_concentrator,core_area_um2,5.99863e+06
octant_concentrator,die_area_um2,6.12519e+06
octant_concentrator,die_aspect,1.4
octant_concentrator,excepted_endpoints,39063
octant_concentrator,exceptions,29
octant_concentrator,hold_slack_ns,0.06169
octant_concentrator,max_delays_ns,12
octant_concentrator,multicycles,10
octant_concentrator,period_ns,12.1359
octant_concentrator,power_mw,164.661
octant_concentrator,setup_slack_ns,0.139312
octant_concentrator,synth_cells,55761
octant_concentrator,timed_endpoints,69703
octant_concentrator,wire_length_um,4.41764e+06
