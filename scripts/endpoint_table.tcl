# Setup endpoints by unit at the slow corner, and cells by threshold voltage and unit: the
# measure by which each closure idea is judged at placement, after the tree or after routing
# (run record "900 MHz closure").
#
# TABLE_DB      the database to read (default BUILD_DIR/place.odb)
# TABLE_STAGE   place: ideal clocks, placement parasitics; cts: built tree, placement
#               parasitics; routed: built tree, extracted parasitics (TABLE_SPEF, or the
#               database is extracted here)
# TABLE_MARGIN  endpoints with less setup slack than this, in ps, are counted (default 0)
# TABLE_OUT     the report (default BUILD_DIR/reports/endpoint_table_STAGE.txt)
# CLK_PERIOD    the clk period in ps, as the SDC reads it
#
# TABLE_SCAN_EN free or held: scan_en as the layout's stages time it, or held low as the
#               sign-off's functional mode holds it. Held, this timer slows some restorer arcs
#               behind tie cells by up to 45 ps that the sign-off's timer does not (release 1.2:
#               +16.3 ps held, +63.2 free, +70.8 at sign-off on one restorer endpoint), so free
#               is the default after the tree. At placement the default is held, because the
#               scan_en tree is then only sized for slew and its SE pins would fill the table.
#
# A line of the timer's report that is neither an endpoint nor part of its frame stops the script.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/corners.tcl
source [file join [file dirname [info script]] cell_units.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir $::env(BUILD_DIR)
set stage [setting TABLE_STAGE place]
set db_file [setting TABLE_DB $build_dir/place.odb]
set margin [setting TABLE_MARGIN 0]
set scan_enable [setting TABLE_SCAN_EN [expr {$stage eq "place" ? "held" : "free"}]]
set out [setting TABLE_OUT $build_dir/reports/endpoint_table_$stage.txt]
if {$stage ni {place cts routed}} {
  error "TABLE_STAGE must be place, cts or routed, not '$stage'"
}
if {![file readable $db_file]} {
  error "$db_file is missing"
}
file mkdir [file dirname $out]

read_db $db_file
if {$scan_enable eq "free"} {
  set ::SCAN_EN_FREE 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
} elseif {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M5-M7
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  set spef [setting TABLE_SPEF ""]
  if {$spef eq ""} {
    set spef [file rootname $out].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}



# setup endpoints under the margin at the slow corner
with_output_to_variable text [list report_checks -path_delay max -scenes slow \
  -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin -format end -digits 3]
set endpoints {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^max_delay/setup group } $line] || [regexp {^-+$} $line]
      || [regexp {^(Required|Endpoint)} $line] || [regexp {^No paths found} $line]} {
    continue
  }
  if {[regexp {^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line \
        -> pin cell required actual slack]} {
    lappend endpoints [list $pin $slack]
  } else {
    error "unread line in the setup report: $line"
  }
}

set by_unit [dict create]
foreach entry $endpoints {
  lassign $entry pin slack
  set unit [unit_of $pin]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 $slack 0.0]
  }
  lassign [dict get $by_unit $unit] count worst total
  dict set by_unit $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

# cells by threshold and unit
set cell_unit [cell_units [ord::get_db_block]]
set vt_by_unit [dict create]
set vt_total [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $cell_unit [$inst getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  set unit [dict get $cell_unit [$inst getName]]
  if {![dict exists $vt_by_unit $unit]} {
    dict set vt_by_unit $unit [dict create L 0 R 0 SL 0]
  }
  dict with vt_by_unit $unit { incr $vt }
  dict incr vt_total $vt
}

set f [open $out w]
puts $f "endpoint table: $db_file, stage $stage, clk period [get_property [get_clocks clk] period] ps"
puts $f "worst setup at slow [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps"
puts $f "setup endpoints at slow under $margin ps, scan_en $scan_enable: [llength $endpoints]"
puts $f [format "%-22s %9s %10s %12s" unit endpoints "worst ps" "total ps"]
foreach unit [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] count worst total
  puts $f [format "%-22s %9d %10.1f %12.1f" $unit $count $worst $total]
}
puts $f ""
set cells [expr {[dict get $vt_total L] + [dict get $vt_total R] + [dict get $vt_total SL]}]
puts $f [format "cells by threshold: %d, SLVT %d (%.2f%%), LVT %d, RVT %d" $cells \
  [dict get $vt_total SL] [expr {100.0 * [dict get $vt_total SL] / $cells}] \
  [dict get $vt_total L] [dict get $vt_total R]]
puts $f [format "%-22s %7s %7s %7s %7s %8s" unit cells SLVT LVT RVT "SLVT %"]
foreach unit [lsort [dict keys $vt_by_unit]] {
  set c [dict get $vt_by_unit $unit]
  set n [expr {[dict get $c L] + [dict get $c R] + [dict get $c SL]}]
  puts $f [format "%-22s %7d %7d %7d %7d %8.2f" $unit $n [dict get $c SL] [dict get $c L] \
    [dict get $c R] [expr {100.0 * [dict get $c SL] / $n}]]
}
puts $f ""
puts $f "worst endpoints:"
foreach entry [lrange [lsort -real -index 1 $endpoints] 0 19] {
  puts $f [format "  %-60s %8.1f" {*}$entry]
}
close $f
puts "endpoint table written to $out"
