name,figure,value
vechta_eq,bench_cycles_per_result,15.966
vechta_eq,bench_passthrough_cycles,3
vechta_eq,cell_area_um2,8405.43
vechta_eq,core_area_um2,47411.2
vechta_eq,die_area_um2,47752.4
vechta_eq,excepted_endpoints,252
vechta_eq,exceptions,9
vechta_eq,hold_slack_ns,0.011417
vechta_eq,max_delays_ns,1.25
vechta_eq,period_ns,1.25
vechta_eq,power_mw,42.5286
vechta_eq,setup_slack_ns,0.057756
vechta_eq,synth_cells,46465
vechta_eq,timed_endpoints,46938
vechta_eq,wire_length_um,470629
