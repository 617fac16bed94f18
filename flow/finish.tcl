source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(BUILD_DIR)/eco.odb
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# fill
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells $physical $::env(BUILD_DIR)/final.v

# design figures
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.0f um2, utilization %.1f%% with macros and taps" $cells $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_design_area

drt::check_drc -output_file $reports/final_drc.rpt
set antenna_faults [check_antennas -report_file $reports/final_antenna.rpt]
puts "antenna violations: $antenna_faults"

# extracted timing
# One set of extraction rules serves both corners. The SPEF is read again after the SDC,
# whose loads would otherwise be timed on the estimate.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
set ::SCAN_EN_FREE 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

report_corner_slacks
report_clock_tree clk
report_clock_tree pclk
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
