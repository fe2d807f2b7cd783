name,figure,value
gpm_refine,bench_cu_cycles,2291
gpm_refine,cell_area_um2,8233.59
gpm_refine,core_area_um2,30576.5
gpm_refine,die_area_um2,32147.9
gpm_refine,excepted_endpoints,0
gpm_refine,exceptions,1
gpm_refine,hold_slack_ns,0.011473
gpm_refine,period_ns,0.8889
gpm_refine,power_mw,49.5884
gpm_refine,setup_slack_ns,0.01064
gpm_refine,synth_cells,49149
gpm_refine,timed_endpoints,47857
gpm_refine,wire_length_um,415691
