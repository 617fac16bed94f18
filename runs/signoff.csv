name,figure,value
vechta_eq,bench_cycles_per_result,15.966
vechta_eq,bench_passthrough_cycles,3
vechta_eq,cell_area_um2,8392.32
vechta_eq,core_area_um2,47411.2
vechta_eq,die_area_um2,47752.4
vechta_eq,excepted_endpoints,252
vechta_eq,exceptions,9
vechta_eq,hold_slack_ns,0.011424
vechta_eq,max_delays_ns,1.25
vechta_eq,period_ns,1.25
vechta_eq,power_mw,29.8906
vechta_eq,setup_slack_ns,0.065128
vechta_eq,synth_cells,46843
vechta_eq,timed_endpoints,47012
vechta_eq,wire_length_um,478438
