name,figure,value
wfsa_tile,bench_pixels_per_cycle,16
wfsa_tile,bench_virus_from_ns,1395.5
wfsa_tile,bench_virus_to_ns,3203.5
wfsa_tile,cell_area_um2,3128.8
wfsa_tile,core_area_um2,5212.71
wfsa_tile,die_area_um2,5557.3
wfsa_tile,excepted_endpoints,0
wfsa_tile,exceptions,1
wfsa_tile,hold_slack_ns,0.006813
wfsa_tile,period_ns,1
wfsa_tile,power_mw,12.6829
wfsa_tile,setup_slack_ns,0.040576
wfsa_tile,synth_cells,15618
wfsa_tile,timed_endpoints,22278
wfsa_tile,wire_length_um,94829.7
wfsa_tile_eco,bench_pixels_per_cycle,16
wfsa_tile_eco,bench_virus_from_ns,1395.5
wfsa_tile_eco,bench_virus_to_ns,3203.5
wfsa_tile_eco,cell_area_um2,3129.07
wfsa_tile_eco,core_area_um2,5212.71
wfsa_tile_eco,die_area_um2,5557.3
wfsa_tile_eco,eco_nets_rerouted,30
wfsa_tile_eco,excepted_endpoints,0
wfsa_tile_eco,exceptions,1
wfsa_tile_eco,hold_slack_ns,0.006813
wfsa_tile_eco,period_ns,1
wfsa_tile_eco,power_mw,12.6704
wfsa_tile_eco,setup_slack_ns,0.040575
wfsa_tile_eco,synth_cells,15686
wfsa_tile_eco,timed_endpoints,22278
wfsa_tile_eco,wire_length_um,94863.6
wfsa_top,bench_pixels_per_cycle,16
wfsa_top,bench_virus_from_ns,1395.5
wfsa_top,bench_virus_to_ns,3203.5
wfsa_top,cell_area_um2,8488.61
wfsa_top,core_area_um2,110355
wfsa_top,die_area_um2,111883
wfsa_top,die_aspect,2
wfsa_top,excepted_endpoints,32285
wfsa_top,exceptions,21
wfsa_top,hold_slack_ns,0.000204
wfsa_top,max_delays_ns,17
wfsa_top,period_ns,1
wfsa_top,power_mw,286.505
wfsa_top,setup_slack_ns,0.114792
wfsa_top,synth_cells,21515
wfsa_top,timed_endpoints,65741
wfsa_top,wire_length_um,1.25066e+06
wfsa_top_eco,bench_pixels_per_cycle,16
wfsa_top_eco,bench_virus_from_ns,1395.5
wfsa_top_eco,bench_virus_to_ns,3203.5
wfsa_top_eco,cell_area_um2,8875.27
wfsa_top_eco,core_area_um2,110355
wfsa_top_eco,die_area_um2,111883
wfsa_top_eco,die_aspect,2
wfsa_top_eco,excepted_endpoints,32285
wfsa_top_eco,exceptions,21
wfsa_top_eco,hold_slack_ns,0.009038
wfsa_top_eco,max_delays_ns,17
wfsa_top_eco,period_ns,1
wfsa_top_eco,power_mw,288.344
wfsa_top_eco,setup_slack_ns,0.109652
wfsa_top_eco,synth_cells,21501
wfsa_top_eco,timed_endpoints,65741
wfsa_top_eco,wire_length_um,1.23442e+06
