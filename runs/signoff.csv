name,figure,value
hau_slice,bench_candidates_per_1000_cycles,1994
hau_slice,bench_cycles,2827
hau_slice,bench_slice_retirements_per_1000_cycles,1000
hau_slice,cell_area_um2,6616.48
hau_slice,core_area_um2,13952
hau_slice,die_area_um2,14477.8
hau_slice,excepted_endpoints,0
hau_slice,exceptions,2
hau_slice,hold_slack_ns,0.005692
hau_slice,period_ns,1.25
hau_slice,power_mw,22.6267
hau_slice,setup_slack_ns,0.033894
hau_slice,synth_cells,29727
hau_slice,timed_endpoints,44552
hau_slice,wire_length_um,241781
hau_top,bench_candidates_per_1000_cycles,1994
hau_top,bench_cycles,2827
hau_top,bench_slice_retirements_per_1000_cycles,1000
hau_top,cell_area_um2,5537.53
hau_top,core_area_um2,82077.7
hau_top,die_area_um2,92381.2
hau_top,excepted_endpoints,0
hau_top,exceptions,2
hau_top,hold_slack_ns,0.009505
hau_top,period_ns,1.25
hau_top,power_mw,116.938
hau_top,setup_slack_ns,0.049893
hau_top,synth_cells,29063
hau_top,timed_endpoints,30914
hau_top,wire_length_um,629111
hau_top_narrow,bench_candidates_per_1000_cycles,1994
hau_top_narrow,bench_cycles,2827
hau_top_narrow,bench_slice_retirements_per_1000_cycles,1000
hau_top_narrow,cell_area_um2,5539.88
hau_top_narrow,core_area_um2,81802
hau_top_narrow,die_area_um2,83096.7
hau_top_narrow,excepted_endpoints,0
hau_top_narrow,exceptions,2
hau_top_narrow,hold_slack_ns,0.010657
hau_top_narrow,period_ns,1.25
hau_top_narrow,power_mw,116.921
hau_top_narrow,setup_slack_ns,0.049982
hau_top_narrow,synth_cells,29063
hau_top_narrow,timed_endpoints,30914
hau_top_narrow,wire_length_um,625057
