# Post-route ECO
#
# Reads the routed database, extracts it and times it at the slow and the fast corner. Only
# endpoints below the margins are repaired: hold at the fast corner below the hold margin and
# its guard, setup at the slow corner below the setup margin. Setup repair only swaps cells on
# the failing paths to another threshold voltage; hold repair puts a buffer right before the
# failing pin. The new and resized
# cells are legalized with every other cell locked, the nets whose pins changed lose their
# wires and are routed again, incrementally, while every other routed net is held. Each change
# (instance, cell, nets) goes to reports/eco_changes.txt, and eco_before.def and eco.def let
# scripts/compare_routes.py show which wires changed. With nothing below the margins the
# routed database is passed on unchanged.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set start_stage [clock seconds]

# Margins in ps, the SDC's unit. The hold margin is the flow's hold-repair margin, to be held
# as sign-off sees the block and inside each copy of the abutted pair. This stage's own timing
# reads hold higher than both: on release 1.0 sign-off read the fast corner 0.5 ps lower than
# the flow's extraction, and a copy in the pair 0.8 ps lower than the block alone (run record
# "Post-route ECO"). So endpoints are taken, and repaired, up to the margin and a guard of 2 ps.
set hold_margin 10.0
set hold_guard 2.0
set hold_aim [expr {$hold_margin + $hold_guard}]
set setup_margin 50.0
# how many endpoints are reported before and after
set listed 200

read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing on the routed wires
# New and resized cells' nets are estimated from placement until they are routed; every other
# net keeps its extracted parasitics.
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# The port budgets are resolved against the extracted tree, as at the end of the flow, so the
# parasitics come before the SDC, and again after it for its loads.
extract_and_read eco_before
set ::clock_tree_built 1
set ::SCAN_EN_FREE 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}

# Endpoints below a margin, as {pin slack} pairs, from the end-point report. A line of the
# report that is neither an endpoint nor part of the frame stops the stage.
proc endpoints_below {kind corner margin} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end -digits 3]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max_delay/setup|min_delay/hold) group } $line]
        || [regexp {^-+$} $line] || [regexp {^(Required|Endpoint)} $line]
        || [regexp {^No paths found} $line]} {
      continue
    }
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line \
          -> pin cell required actual slack]} {
      lappend found [list $pin $slack]
    } else {
      error "unread line in the $kind report at $corner: $line"
    }
  }
  return [lsort -real -index 1 $found]
}

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc report_state {label} {
  set ::below_hold [endpoints_below hold fast $::hold_aim]
  set ::below_setup [endpoints_below setup slow $::setup_margin]
  set ::limits [limit_violations]
  set under_margin 0
  foreach entry $::below_hold {
    if {[lindex $entry 1] < $::hold_margin} {
      incr under_margin
    }
  }
  puts [format "%s: hold at fast %d endpoints below the margin of %.1f ps and %d below the aim of %.1f ps, worst %s" \
    $label $under_margin $::hold_margin [llength $::below_hold] $::hold_aim [worst $::below_hold]]
  puts [format "%s: setup at slow %d endpoints below the margin of %.1f ps, worst %s" \
    $label [llength $::below_setup] $::setup_margin [worst $::below_setup]]
  puts [format "%s: worst hold at fast %.2f ps, worst setup at slow %.2f ps" $label \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
  puts "$label: slew, capacitance and fanout violations [join $::limits { / }]"
  foreach kind {hold setup} list [list $::below_hold $::below_setup] {
    foreach entry [lrange $list 0 $::listed-1] {
      puts [format "%s %s under: %s %.2f" $label $kind {*}$entry]
    }
  }
}

proc worst {list} {
  return [expr {[llength $list] ? [format %.2f [lindex $list 0 1]] : "none"}]
}

report_state before
set limits_before $limits

if {![llength $below_hold] && ![llength $below_setup]} {
  puts "no endpoint below the margins: nothing is changed, the routed database goes on as it is"
  set channel [open $reports/eco_changes.txt w]
  puts $channel "# post-route ECO: no endpoint below the margins, nothing changed"
  close $channel
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  write_def $build_dir/eco_before.def
  file copy -force $build_dir/eco_before.def $build_dir/eco.def
  puts "eco: [expr {[clock seconds] - $start_stage}] s"
  exit
}

# Two cells share a footprint if outline and every pin's shapes are the same.
proc master_shapes {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}
proc same_footprint {a b} {
  return [expr {[master_shapes $a] eq [master_shapes $b]}]
}

# the netlist before, to find each change
proc netlist_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $state
}
set before [netlist_state]
# the wiring before, for the comparison of every net that no change names
write_def $build_dir/eco_before.def

# repair
# Setup first, by threshold swaps alone, which keep every cell's outline and wires. With sizing
# as well, the repair command took back some of its trials and left the nets of those cells
# unwired: on the first release 1.3 build 340 nets that no change names were routed again.
# Then hold, endpoint by endpoint: a buffer goes in right before the failing pin, next to its
# flop, as long as the endpoint's setup slack at the slow corner keeps the setup margin and its
# hold slack at the fast corner is under the aim.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}
set start [clock seconds]
if {[llength $below_setup]} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
  set below_hold [endpoints_below hold fast $hold_aim]
}
# The incremental global route starts after the setup repair, so that cells that only changed
# their threshold voltage keep their wires. Cells that changed their outline are marked for
# it by taking their pins off their nets and back.
set resized_insts {}
dict for {name entry} [netlist_state] {
  if {![dict exists $before $name]} {
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  if {[lindex $entry 0] ne $old_master && ![same_footprint $old_master [lindex $entry 0]]} {
    lappend resized_insts $name
  }
}
global_route -start_incremental
foreach name $resized_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $held
    }
  }
}
puts "cells of another outline after setup repair: [llength $resized_insts]"

set hold_buffer BUFx2_ASAP7_75t_R
# the setup cost of one such buffer at the slow corner, with room for its wire
set buffer_setup_cost 25.0
set hold_skipped {}
set hold_inserted 0
set hold_round 0
set to_mend [lmap entry $below_hold {lindex $entry 0}]
while {[llength $to_mend] && $hold_round < 4} {
  incr hold_round
  set setup_slacks [dict create]
  foreach entry [endpoints_below setup slow [expr {$setup_margin + $buffer_setup_cost}]] {
    dict set setup_slacks [lindex $entry 0] [lindex $entry 1]
  }
  foreach pin_name $to_mend {
    if {[dict exists $setup_slacks $pin_name]} {
      lappend hold_skipped [list $pin_name [dict get $setup_slacks $pin_name]]
      continue
    }
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr hold_inserted
  }
  # again, on what is still under the aim among the endpoints that were repaired
  set mended $to_mend
  set to_mend {}
  foreach entry [endpoints_below hold fast $hold_aim] {
    if {[lindex $entry 0] in $mended && [lindex $entry 0] ni [lmap skip $hold_skipped {lindex $skip 0}]} {
      lappend to_mend [lindex $entry 0]
    }
  }
  puts "hold round $hold_round: $hold_inserted buffers so far, [llength $to_mend] endpoints still under [format %.1f $hold_aim] ps"
}
foreach skip $hold_skipped {
  puts [format "hold not mended, setup at the slow corner would fall below its margin: %s (setup %.2f ps)" {*}$skip]
}
puts "repair: [expr {[clock seconds] - $start}] s"

# changes

set after [netlist_state]
set changed_insts {}
set touched_nets {}
set changes {}
dict for {name entry} $after {
  lassign $entry master pins
  if {![dict exists $before $name]} {
    lappend changes [list added $name $master [dict values $pins]]
    lappend changed_insts $name
    lappend touched_nets {*}[dict values $pins]
    continue
  }
  lassign [dict get $before $name] old_master old_pins
  if {$old_master ne $master && [same_footprint $old_master $master]} {
    # another threshold voltage of the same cell: pins and outline are the same, the wires stay
    lappend changes [list swapped $name "$old_master -> $master" {}]
  } elseif {$old_master ne $master} {
    lappend changes [list resized $name "$old_master -> $master" [dict values $pins]]
    lappend changed_insts $name
    lappend touched_nets {*}[dict values $pins] {*}[dict values $old_pins]
  } elseif {$old_pins ne $pins} {
    set moved {}
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        lappend moved $net
        if {[dict exists $old_pins $pin]} {
          lappend moved [dict get $old_pins $pin]
        }
      }
    }
    dict for {pin net} $old_pins {
      if {![dict exists $pins $pin]} {
        lappend moved $net
      }
    }
    lappend changes [list reconnected $name $master [lsort -unique $moved]]
    lappend touched_nets {*}$moved
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend changes [list removed $name [lindex $entry 0] [dict values [lindex $entry 1]]]
    lappend touched_nets {*}[dict values [lindex $entry 1]]
  }
}
set touched_nets [lsort -unique $touched_nets]

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the changed nets lose their wires and are routed again
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
# Every other routed net is held while the changed ones are routed, since the router may
# otherwise move a neighbour to make way; the holds are taken off again after.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isDoNotTouch] && [$net getName] ni $touched_nets
      && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "nets held while routing: [llength $held_nets]"
set_thread_count 8
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"
set_thread_count 4
foreach net $held_nets {
  $net setDoNotTouch 0
}

set channel [open $reports/eco_changes.txt w]
puts $channel "# post-route ECO: change instance cell nets (written by flow/eco.tcl)"
foreach change $changes {
  lassign $change kind name cell nets
  set inst [$block findInst $name]
  set place ""
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    set place [format " at %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  set line "$kind $name $cell$place nets [join $nets { }]"
  puts $channel $line
  puts "change: $line"
}
close $channel
puts "changes: [llength $changes], nets routed again: $rerouted"

set antenna_faults [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna violations after the ECO: $antenna_faults"
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# timing after, on the extracted wires
extract_and_read eco_after
report_state after
set new_limits 0
foreach kind {slew capacitance fanout} was $limits_before now $limits {
  if {$now > $was} {
    puts "new $kind violations: $was before, $now after"
    incr new_limits
  }
}
puts "eco: [expr {[clock seconds] - $start_stage}] s"
if {$antenna_faults > 0 || $wiring_faults > 0 || $new_limits > 0} {
  error "the ECO left $antenna_faults antenna violations, $wiring_faults wiring faults and $new_limits kinds of new limit violations"
}
