# REPORT_DB and REPORT_SPEF replace the routed database and its SPEF under BUILD_DIR.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/corners.tcl
source $flow_dir/clock_report.tcl
source [file join [file dirname [info script]] cell_units.tcl]

set max_slvt_share 25.0
set max_insertion 350.0
set max_skew 80.0
set max_port_offset 20.0

set failures 0
proc result {ok rule detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "block report: $::failures failed"
  exit [expr {$::failures > 0}]
}

# inputs
set build_dir $::env(BUILD_DIR)
set db_file $build_dir/final.odb
if {[info exists ::env(REPORT_DB)]} {
  set db_file $::env(REPORT_DB)
}
set spef_files {}
foreach corner $corners {
  set spef $build_dir/final_$corner.spef
  if {![file exists $spef]} {
    set spef $build_dir/final.spef
  }
  if {[info exists ::env(REPORT_SPEF)]} {
    set spef $::env(REPORT_SPEF)
  }
  dict set spef_files $corner $spef
}
foreach file [list $db_file {*}[dict values $spef_files]] {
  if {![file readable $file]} {
    result 0 inputs "$file is missing"
    finish
  }
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area
set count [dict create cells 0 slvt 0 taps 0 macros 0 fill 0]
set area [dict create cells 0.0 slvt 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macros
  } elseif {[string match TAPCELL* $name]} {
    set group taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set group fill
  } else {
    set group cells
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $group
  dict set area $group [expr {[dict get $area $group] + $size}]
  if {$group eq "cells" && [string match *_SL $name]} {
    dict incr count slvt
    dict set area slvt [expr {[dict get $area slvt] + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict with area {
  puts [format "core %.0f um2: cells %.0f, taps %.0f, macros %.0f, fill and decap %.0f um2" \
    $core_area $cells $taps $macros $fill]
  puts [format "utilization %.1f%% with taps and macros, %.1f%% cells alone" \
    [expr {100.0 * ($cells + $taps + $macros) / $core_area}] [expr {100.0 * $cells / $core_area}]]
}
puts [format "%d cells, %d taps, %d macros, %d fill and decap" \
  [dict get $count cells] [dict get $count taps] [dict get $count macros] [dict get $count fill]]

# threshold mix
if {[dict get $count cells] == 0} {
  result 0 slvt_share "no standard cells in $db_file"
} else {
  set share [expr {100.0 * [dict get $count slvt] / [dict get $count cells]}]
  result [expr {$share <= $max_slvt_share}] slvt_share [format "%d of %d cells (%.1f%%, %.1f%% of their area), limit %.0f%%" \
    [dict get $count slvt] [dict get $count cells] $share \
    [expr {100.0 * [dict get $area slvt] / [dict get $area cells]}] $max_slvt_share]
}

# threshold mix by unit
set by_unit [dict create]
dict for {name unit} [cell_units $block] {
  regexp {_ASAP7_75t_(L|R|SL)$} [[[$block findInst $name] getMaster] getName] -> vt
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [dict create L 0 R 0 SL 0]
  }
  dict with by_unit $unit { incr $vt }
}
puts [format "%-16s %7s %7s %7s %7s %7s" unit cells SLVT LVT RVT "SLVT %"]
foreach unit [lsort [dict keys $by_unit]] {
  set mix [dict get $by_unit $unit]
  set total [expr {[dict get $mix L] + [dict get $mix R] + [dict get $mix SL]}]
  puts [format "%-16s %7d %7d %7d %7d %7.1f" $unit $total [dict get $mix SL] [dict get $mix L] \
    [dict get $mix R] [expr {100.0 * [dict get $mix SL] / $total}]]
}

# extracted timing, as at the end of the flow
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}

# clock tree of clk
set figures [report_clock_tree clk]
foreach corner $corners {
  if {![dict exists $figures $corner]} {
    result 0 clock_$corner "clk reaches no flop at $corner"
    continue
  }
  lassign [dict get $figures $corner] average skew worst_port worst_macro
  set arrivals [dict values [flop_arrivals clk $corner]]
  set latest [tcl::mathfunc::max {*}$arrivals]
  result [expr {$latest <= $max_insertion}] insertion_$corner [format "%.1f .. %.1f ps over %d flops, mean %.1f, limit %.0f" \
    [tcl::mathfunc::min {*}$arrivals] $latest [llength $arrivals] $average $max_insertion]
  result [expr {$skew <= $max_skew}] skew_$corner [format "%.1f ps, limit %.0f" $skew $max_skew]

  set sram {}
  foreach pin [macro_clock_pins] {
    set arrival [pin_arrival $pin $corner]
    if {$arrival ne "" && [get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
      lappend sram $arrival
    }
  }
  # The SRAM offset is reported, not judged: the tree puts these pins about 50 ps ahead of
  # the flops on purpose.
  set macro_count [dict get $count macros]
  if {[llength $sram]} {
    set offsets [lmap arrival $sram { expr {$arrival - $average} }]
    set detail [format "at %.1f .. %.1f ps, %+.1f .. %+.1f ps from the flop mean" [tcl::mathfunc::min {*}$sram] \
      [tcl::mathfunc::max {*}$sram] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  } else {
    set detail ""
  }
  result [expr {[llength $sram] == $macro_count}] sram_clock_$corner \
    "[llength $sram] of $macro_count macro clock pins timed on clk $detail"

  result [expr {abs($worst_port) <= $max_port_offset}] port_registers_$corner \
    [format "worst %+.1f ps from the flop mean, limit %.0f" $worst_port $max_port_offset]
}

# SRAM paths
# The early macro clock trades the inputs' hold against the read path's setup, so both are
# reported at each corner.
set macro_inputs {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend macro_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend macro_outputs $pin
    }
  }
}
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
foreach corner $corners {
  set figures {}
  foreach label {input_setup input_hold read_setup read_hold} \
          selection [list [list -to $macro_inputs -path_delay max] [list -to $macro_inputs -path_delay min] \
                          [list -through $macro_outputs -path_delay max] [list -through $macro_outputs -path_delay min]] {
    lappend figures $label [worst_slack -corner $corner {*}$selection]
  }
  set found [expr {[llength $macro_inputs] && [llength $macro_outputs] && "" ni [dict values $figures]}]
  set ok [expr {$found && [tcl::mathfunc::min {*}[dict values $figures]] >= 0}]
  result $ok sram_paths_$corner [expr {$found ? [format \
    "worst slack over %d inputs and %d outputs: input setup %.1f, input hold %.1f, read setup %.1f, read hold %.1f ps" \
    [llength $macro_inputs] [llength $macro_outputs] {*}[dict values $figures]] : "not every SRAM path was timed: $figures"}]
}

finish
