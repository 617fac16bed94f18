proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP vechta_eq]
set sources [setting SYNTH_FILES ""]
set libs [setting SYNTH_LIBS ""]
set sdc [setting SDC_FILE constraints/vechta_eq.sdc]
set out [setting BUILD_DIR build/vechta_eq]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set kept [setting SYNTH_KEEP ""]
set effort [setting SYNTH_EFFORT medium]
set parameters [setting SYNTH_PARAMETERS ""]
if {$sources eq ""} { error "SYNTH_FILES names no source" }
if {$libs eq ""} { error "SYNTH_LIBS names no Liberty file" }
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# Liberty in order: the first file sets the units and the threshold of flops and clock buffers
foreach lib $libs {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

# the platform's bars, plus the flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# registers keep their names and polarity for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$kept ne ""} { set_keep_hierarchy {*}$kept }

set options {}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top $top {*}$options $sources
read_sdc -read_dir /opt/signoff $sdc

# Map the clk paths against a required time of 1,115 ps at either speed grade: the 800 MHz
# period less its 35 ps of uncertainty and 100 ps for the wires and scan flops to come (placed
# slack -68 ps without that margin, -29 ps with it). Mapped to the 900 MHz period with the same
# margin, the netlist placed 192 um2 larger and the routed utilization would pass 53.5%, so the
# layout's repair closes the faster grade by threshold swaps instead (run records "Synthesis
# margin" and "900 MHz closure").
set map_required [setting SYNTH_MAP_REQUIRED 1115]
set_clock_uncertainty -setup [expr {[get_property [get_clocks clk] period] - $map_required}] [get_clocks clk]

synthesize -effort $effort -stages $out/synth_stages

write_netlist -flat -paths $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -digits 1 > $out/synth_paths.txt
report_check_types > $out/synth_electrical.txt

# cell summary: total, flops, threshold shares, top-level instances
set total 0
set by_vt [dict create L 0 R 0 SL 0 other 0]
set by_unit [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { set vt other }
    dict incr by_vt $vt
    incr total
    set name [get_full_name $cell]
    set unit [expr {[regexp {^(u_[A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $name -> prefix] ? $prefix : "(unnamed)"}]
    dict incr by_unit $unit
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} { incr flops }
}
set summary [open $out/synth_summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
dict for {vt count} $by_vt {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
set estimate [open $out/synth_estimate.txt]
set worst ""
regexp {slack (-?[0-9.]+)} [read $estimate] -> worst
close $estimate
puts $summary "estimated_worst_slack_ps $worst"
puts $summary "unbuffered_worst_slack_ps [format %.1f [worst_slack -max]]"
# Flat logic gets made-up names, so a unit counts its registers, and a kept module all its cells.
foreach unit [lsort [dict keys $by_unit]] {
    puts $summary "unit $unit [dict get $by_unit $unit]"
}
close $summary
