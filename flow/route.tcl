source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(BUILD_DIR)/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# The port budgets are read against the tree, so the wires are estimated before the SDC.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::SCAN_EN_FREE 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# global route
set start [clock seconds]
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "global_route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corner_slacks

# antennas
# The kit's technology LEF states no antenna rules and it has no diode cell, so a check that
# finds a violation stops the flow rather than pass it on.
set antenna_faults [check_antennas -report_file $reports/route_antenna_global.rpt]
puts "antenna violations on global routes: $antenna_faults"
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations and no diode cell to repair them"
}

# repair on global routes
global_route -start_incremental
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
puts "repair_timing: [expr {[clock seconds] - $start}] s"
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_corner_slacks
report_clock_tree clk
report_clock_tree pclk

# detailed route
set_thread_count 8
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"
set_thread_count 4

set antenna_faults [check_antennas -report_file $reports/route_antenna.rpt]
puts "antenna violations after detailed routing: $antenna_faults"
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"

write_db $::env(BUILD_DIR)/route.odb
