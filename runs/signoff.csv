name,figure,value
vechta_eq,bench_cycles_per_result,15.966
vechta_eq,bench_passthrough_cycles,3
vechta_eq,cell_area_um2,8425.93
vechta_eq,core_area_um2,47411.2
vechta_eq,die_area_um2,47752.4
vechta_eq,excepted_endpoints,256
vechta_eq,exceptions,11
vechta_eq,hold_slack_ns,0.010798
vechta_eq,max_delays_ns,1.25
vechta_eq,period_ns,1.25
vechta_eq,power_mw,29.8171
vechta_eq,setup_slack_ns,0.187598
vechta_eq,synth_cells,47288
vechta_eq,timed_endpoints,47012
vechta_eq,wire_length_um,470454
vechta_eq_900,bench_cycles_per_result,15.958
vechta_eq_900,bench_passthrough_cycles,3
vechta_eq_900,cell_area_um2,8425.93
vechta_eq_900,core_area_um2,47411.2
vechta_eq_900,die_area_um2,47752.4
vechta_eq_900,excepted_endpoints,256
vechta_eq_900,exceptions,11
vechta_eq_900,hold_slack_ns,0.010798
vechta_eq_900,max_delays_ns,1.111
vechta_eq_900,period_ns,1.111
vechta_eq_900,power_mw,31.1305
vechta_eq_900,setup_slack_ns,0.048598
vechta_eq_900,synth_cells,47288
vechta_eq_900,timed_endpoints,47012
vechta_eq_900,wire_length_um,470454
