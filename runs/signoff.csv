name,figure,value
gpm_refine,bench_cu_cycles,2291
gpm_refine,cell_area_um2,8153.56
gpm_refine,core_area_um2,30934.8
gpm_refine,die_area_um2,32517.4
gpm_refine,excepted_endpoints,0
gpm_refine,exceptions,1
gpm_refine,hold_slack_ns,0.008675
gpm_refine,period_ns,0.8889
gpm_refine,power_mw,43.3598
gpm_refine,setup_slack_ns,0.021553
gpm_refine,synth_cells,49320
gpm_refine,timed_endpoints,49552
gpm_refine,wire_length_um,425337
gpm_refine-eco,bench_cu_cycles,2291
gpm_refine-eco,cell_area_um2,8599.9
gpm_refine-eco,core_area_um2,30934.8
gpm_refine-eco,die_area_um2,32517.4
gpm_refine-eco,excepted_endpoints,0
gpm_refine-eco,exceptions,1
gpm_refine-eco,hold_slack_ns,0.018088
gpm_refine-eco,period_ns,0.8889
gpm_refine-eco,power_mw,50.509
gpm_refine-eco,setup_slack_ns,0.025455
gpm_refine-eco,synth_cells,49692
gpm_refine-eco,timed_endpoints,49432
gpm_refine-eco,wire_length_um,439518
gpm_refine_1g25,bench_cu_cycles,2291
gpm_refine_1g25,cell_area_um2,8362.49
gpm_refine_1g25,core_area_um2,30934.8
gpm_refine_1g25,cu_energy_nj,89.2074
gpm_refine_1g25,die_area_um2,32517.4
gpm_refine_1g25,excepted_endpoints,0
gpm_refine_1g25,exceptions,1
gpm_refine_1g25,hold_slack_ns,0.005774
gpm_refine_1g25,period_ns,0.8
gpm_refine_1g25,power_mw,48.6727
gpm_refine_1g25,setup_slack_ns,0.009032
gpm_refine_1g25,synth_cells,51937
gpm_refine_1g25,timed_endpoints,49552
gpm_refine_1g25,wire_length_um,436130
gpm_refine_1g25_eco,bench_cu_cycles,2291
gpm_refine_1g25_eco,cell_area_um2,8362.49
gpm_refine_1g25_eco,core_area_um2,30934.8
gpm_refine_1g25_eco,cu_energy_nj,89.2109
gpm_refine_1g25_eco,die_area_um2,32517.4
gpm_refine_1g25_eco,excepted_endpoints,0
gpm_refine_1g25_eco,exceptions,1
gpm_refine_1g25_eco,hold_slack_ns,0.005774
gpm_refine_1g25_eco,period_ns,0.8
gpm_refine_1g25_eco,power_mw,48.6747
gpm_refine_1g25_eco,setup_slack_ns,0.009032
gpm_refine_1g25_eco,synth_cells,51848
gpm_refine_1g25_eco,timed_endpoints,49552
gpm_refine_1g25_eco,wire_length_um,437746
gpm_refine_eco,bench_cu_cycles,2291
gpm_refine_eco,cell_area_um2,8153.56
gpm_refine_eco,core_area_um2,30934.8
gpm_refine_eco,die_area_um2,32517.4
gpm_refine_eco,excepted_endpoints,0
gpm_refine_eco,exceptions,1
gpm_refine_eco,hold_slack_ns,0.008675
gpm_refine_eco,period_ns,0.8889
gpm_refine_eco,power_mw,43.3608
gpm_refine_eco,setup_slack_ns,0.021553
gpm_refine_eco,synth_cells,49038
gpm_refine_eco,timed_endpoints,49552
gpm_refine_eco,wire_length_um,426923
gpm_refine_square,bench_cu_cycles,2291
gpm_refine_square,cell_area_um2,8105.5
gpm_refine_square,core_area_um2,30686.6
gpm_refine_square,die_area_um2,32218.8
gpm_refine_square,excepted_endpoints,0
gpm_refine_square,exceptions,1
gpm_refine_square,hold_slack_ns,0.009678
gpm_refine_square,period_ns,0.8889
gpm_refine_square,power_mw,43.3189
gpm_refine_square,setup_slack_ns,0.022046
gpm_refine_square,synth_cells,49038
gpm_refine_square,timed_endpoints,49552
gpm_refine_square,wire_length_um,423805
gpm_refine_wide,bench_cu_cycles,2291
gpm_refine_wide,cell_area_um2,8247.03
gpm_refine_wide,core_area_um2,30934.8
gpm_refine_wide,die_area_um2,32517.4
gpm_refine_wide,excepted_endpoints,0
gpm_refine_wide,exceptions,1
gpm_refine_wide,hold_slack_ns,0.007063
gpm_refine_wide,period_ns,0.8889
gpm_refine_wide,power_mw,38.578
gpm_refine_wide,setup_slack_ns,0.019315
gpm_refine_wide,synth_cells,49861
gpm_refine_wide,timed_endpoints,50792
gpm_refine_wide,wire_length_um,403850
