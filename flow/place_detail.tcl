source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(BUILD_DIR)/spares.odb
set ::SCAN_EN_FREE 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def

# congestion estimate only; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
