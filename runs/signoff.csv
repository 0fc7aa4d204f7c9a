name,figure,value
hau_slice,bench_candidates_per_1000_cycles,1994
hau_slice,bench_cycles,2827
hau_slice,bench_slice_candidates_per_1000_cycles,957
hau_slice,cell_area_um2,6699.96
hau_slice,core_area_um2,13952
hau_slice,die_area_um2,14477.8
hau_slice,excepted_endpoints,0
hau_slice,exceptions,1
hau_slice,hold_slack_ns,0.006185
hau_slice,period_ns,1.25
hau_slice,power_mw,22.7266
hau_slice,setup_slack_ns,0.03881
hau_slice,synth_cells,29727
hau_slice,timed_endpoints,55507
hau_slice,wire_length_um,246305
hau_top,bench_candidates_per_1000_cycles,1994
hau_top,bench_cycles,2827
hau_top,bench_eight_shader_candidates_per_1000_cycles,1991
hau_top,bench_slice_candidates_per_1000_cycles,957
hau_top,cell_area_um2,5604.89
hau_top,core_area_um2,82077.7
hau_top,die_area_um2,92381.2
hau_top,excepted_endpoints,0
hau_top,exceptions,1
hau_top,hold_slack_ns,0.007641
hau_top,period_ns,1.25
hau_top,power_mw,117.414
hau_top,setup_slack_ns,0.055738
hau_top,synth_cells,29063
hau_top,timed_endpoints,37783
hau_top,wire_length_um,623978
hau_top_metal,bench_candidates_per_1000_cycles,1994
hau_top_metal,bench_cycles,2833
hau_top_metal,bench_eight_shader_candidates_per_1000_cycles,1985
hau_top_metal,bench_slice_candidates_per_1000_cycles,957
hau_top_metal,cell_area_um2,5604.89
hau_top_metal,core_area_um2,81802
hau_top_metal,die_area_um2,83096.7
hau_top_metal,excepted_endpoints,0
hau_top_metal,exceptions,1
hau_top_metal,hold_slack_ns,0.007641
hau_top_metal,period_ns,1.25
hau_top_metal,power_mw,117.393
hau_top_metal,setup_slack_ns,0.025055
hau_top_metal,synth_cells,29158
hau_top_metal,timed_endpoints,37799
hau_top_metal,wire_length_um,621563
hau_top_narrow,bench_candidates_per_1000_cycles,1994
hau_top_narrow,bench_cycles,2827
hau_top_narrow,bench_eight_shader_candidates_per_1000_cycles,1991
hau_top_narrow,bench_slice_candidates_per_1000_cycles,957
hau_top_narrow,cell_area_um2,5604.89
hau_top_narrow,core_area_um2,81802
hau_top_narrow,die_area_um2,83096.7
hau_top_narrow,excepted_endpoints,0
hau_top_narrow,exceptions,1
hau_top_narrow,hold_slack_ns,0.007641
hau_top_narrow,period_ns,1.25
hau_top_narrow,power_mw,117.404
hau_top_narrow,setup_slack_ns,0.057664
hau_top_narrow,synth_cells,29063
hau_top_narrow,timed_endpoints,37783
hau_top_narrow,wire_length_um,619865
