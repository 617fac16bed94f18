name,figure,value
vechta_eq,bench_cycles_per_result,15.961
vechta_eq,bench_passthrough_cycles,3
vechta_eq,cell_area_um2,8111.85
vechta_eq,core_area_um2,46921.9
vechta_eq,die_area_um2,48825.5
vechta_eq,excepted_endpoints,252
vechta_eq,exceptions,9
vechta_eq,hold_slack_ns,0.005496
vechta_eq,max_delays_ns,1.25
vechta_eq,period_ns,1.25
vechta_eq,power_mw,42.3592
vechta_eq,setup_slack_ns,0.053964
vechta_eq,synth_cells,45893
vechta_eq,timed_endpoints,46396
vechta_eq,wire_length_um,426110
