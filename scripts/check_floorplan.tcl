# CHECK_LAYOUT names the placed .def (default $BUILD_DIR/place.def, read with the LEFs under
# PLATFORM_DIR) or .odb.

# The routed layout must lie within half a point of the specified 53%. The clock tree and
# the hold buffers only add cells, so placement is held to the upper bound already.
set utilization_bounds {52.5 53.5}
set aspect_bounds {1.29 1.31}
set max_die_area 47800.0
set macro_halo 2.16
set chain_count 16
set chain_spread 0.02
set top_signal_layer M7

set failures 0
proc result {ok rule detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "floorplan check: $::failures failed"
  exit [expr {$::failures > 0}]
}

# layout
if {[info exists ::env(CHECK_LAYOUT)]} {
  set layout $::env(CHECK_LAYOUT)
} else {
  set layout $::env(BUILD_DIR)/place.def
}
if {![file exists $layout]} {
  result 0 layout "$layout is missing"
  finish
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x256.lef
  read_def $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc clean {name} {
  return [string map {\\ {}} $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
proc multiple_of {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}
result [expr {[multiple_of $die_width 10.8] && [multiple_of $die_height 2.16]}] outline_grid \
  [format "die %.2f x %.2f um (width in steps of 10.8, height of 2.16)" $die_width $die_height]
set aspect [expr {$die_width / $die_height}]
lassign $aspect_bounds low high
result [expr {$aspect >= $low && $aspect <= $high}] outline_aspect \
  [format "width over height %.3f (bounds %.2f .. %.2f)" $aspect $low $high]
set die_area [expr {$die_width * $die_height}]
result [expr {$die_area <= $max_die_area}] die_area \
  [format "%.0f um2 (at most %.0f)" $die_area $max_die_area]

# utilization
# Cells, taps and macros over the core, fill and decap cells left out.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_bounds low high
if {$routed} {
  set ok [expr {$utilization >= $low && $utilization <= $high}]
  set bound [format "routed, bounds %.1f .. %.1f%%" $low $high]
} else {
  set ok [expr {$utilization <= $high}]
  set bound [format "placed, at most %.1f%%" $high]
}
result $ok utilization [format \
  "%.2f%% of the core (cells and taps %.0f um2, macros %.0f um2, core %.0f um2; %s)" \
  $utilization $cell_area $macro_area $core_area $bound]

# macros
# a tier stands on the M4 track next to its core edge
set tier_gap [expr {round(0.048 * $dbu)}]
set bad_orient {}
set not_flush {}
set blind {}
set pin_side [dict create R0 west MX west MY east R180 east]
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {![dict exists $pin_side $orient]} {
    lappend bad_orient "[clean [$inst getName]] $orient"
    continue
  }
  if {abs([$box yMin] - [$core yMin]) > $tier_gap && abs([$box yMax] - [$core yMax]) > $tier_gap} {
    lappend not_flush [clean [$inst getName]]
  }
  set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {[dict get $pin_side $orient] eq "west"} {
    set probe_x [expr {[$box xMin] - $reach}]
  } else {
    set probe_x [expr {[$box xMax] + $reach}]
  }
  set open [expr {$probe_x > [$core xMin] && $probe_x < [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$probe_x >= [$other_box xMin] && $probe_x <= [$other_box xMax]
        && $probe_y >= [$other_box yMin] && $probe_y <= [$other_box yMax]} {
      set open 0
    }
  }
  if {!$open} {
    lappend blind [clean [$inst getName]]
  }
}
result [expr {[llength $macros] > 0 && [llength $bad_orient] == 0}] macro_orientation \
  "[llength $macros] macros, R0 or MY family only; wrong: [expr {[llength $bad_orient] ? $bad_orient : {none}}]"
result [expr {[llength $macros] > 0 && [llength $not_flush] == 0}] macro_tiers \
  "within 48 nm of the north or south core edge; off: [expr {[llength $not_flush] ? $not_flush : {none}}]"
result [expr {[llength $macros] > 0 && [llength $blind] == 0}] macro_pin_edges \
  "pin edges face a channel; blocked: [expr {[llength $blind] ? $blind : {none}}]"

set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend intruders [clean [$inst getName]]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] macro_keep_out \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# pins
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {abs([$box yMin] - [$core yMin]) <= $tier_gap} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}

set pins [dict create]
set misplaced {}
set off_spine {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set bpins [$port getBPins]
  if {[llength $bpins] != 1} {
    lappend misplaced "$name ([llength $bpins] pins)"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  dict set pins $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layer]
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  switch -glob $name {
    west_* {set wanted west}
    east_* {set wanted east}
    default {set wanted north}
  }
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  }
  if {$wanted ne "north" && ([$shape yMin] < $spine_y0 || [$shape yMax] > $spine_y1
                             || $layer ni {M4 M6})} {
    lappend off_spine "$name $layer"
  }
}
result [expr {[dict size $pins] > 0 && [llength $misplaced] == 0}] pin_sides \
  "[dict size $pins] pins, cascade west and east, the rest north; wrong: [lrange $misplaced 0 5]"
result [expr {[llength $off_spine] == 0}] cascade_band [format \
  "west and east pins on M4 or M6 within the spine, y %.2f .. %.2f; outside: %s" \
  [um $spine_y0] [um $spine_y1] [lrange $off_spine 0 5]]

if {[dict exists $pins clk]} {
  lassign [dict get $pins clk] x0 y0 x1 y1
  set offset [expr {[um [expr {($x0 + $x1) / 2}]] - $die_width / 2}]
  result [expr {abs($offset) <= 0.05}] clock_pin [format "clk %.3f um from the middle of the north edge" $offset]
} else {
  result 0 clock_pin "clk has no pin"
}

set unpaired {}
set pairs 0
dict for {name shape} $pins {
  if {![string match west_* $name]} {
    continue
  }
  set partner [string replace $name 0 3 east]
  if {![dict exists $pins $partner]} {
    lappend unpaired "$partner missing"
    continue
  }
  lassign $shape wx0 wy0 wx1 wy1 wlayer
  lassign [dict get $pins $partner] ex0 ey0 ex1 ey1 elayer
  if {$wy0 != $ey0 || $wy1 != $ey1 || $wlayer ne $elayer || $wx1 - $wx0 != $ex1 - $ex0} {
    lappend unpaired "$name/$partner"
  }
  incr pairs
}
result [expr {$pairs > 0 && [llength $unpaired] == 0}] pin_pairs \
  "$pairs west/east pairs with equal offset, layer and width; unequal: [lrange $unpaired 0 5]"

# scan chains
proc is_flop {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc clock_port {net} {
  set key [$net getName]
  if {[dict exists $::clock_ports $key]} {
    return [dict get $::clock_ports $key]
  }
  set port none
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$port eq "none" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    }
  }
  dict set ::clock_ports $key $port
  return $port
}
set clock_ports [dict create]

# The next element of a chain, found through buffers and inverters that repair may add.
proc next_link {net index} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$index\]"} {
        lappend found [list end $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [is_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Spare flops (flow/spares.tcl) stay off the chains until a fix wires them in.
set all_flops 0
set spare_flops {}
foreach inst $cells {
  if {[is_flop $inst] && [string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } elseif {[is_flop $inst]} {
    incr all_flops
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      lappend plain_flops [clean [$inst getName]]
    }
  }
}
if {[info exists plain_flops]} {
  result 0 scan_flops "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
} else {
  result [expr {$all_flops > 0}] scan_flops "$all_flops flops, every one a scan flop"
}

set visited [dict create]
set lengths {}
set chain_faults {}
set ports_in [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
for {set i 0} {$i < $ports_in} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set domain ""
  set last ""
  while 1 {
    set links [next_link $net $i]
    if {[llength $links] != 1} {
      lappend chain_faults "chain $i breaks after $length flops ([llength $links] ways on)"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "end"} {
      break
    }
    if {$kind eq "latch"} {
      set domain ""
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [clean [$object getName]]
    if {[dict exists $visited $name]} {
      lappend chain_faults "chain $i meets $name twice"
      break
    }
    dict set visited $name 1
    set clock [clock_port [[$object findITerm CLK] getNet]]
    if {$domain ne "" && $clock ne $domain} {
      lappend chain_faults "chain $i goes from $domain to $clock at $name without a lockup latch"
    }
    set domain $clock
    set last $name
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {[regexp {(^|[./])meta_q($|[./\[$])} $last]} {
    lappend chain_faults "chain $i ends on the synchronizer stage $last"
  }
  lappend lengths $length
}

result [expr {$ports_in == $chain_count}] scan_ports "$ports_in scan inputs, $chain_count wanted"
result [expr {[llength $chain_faults] == 0}] scan_links \
  "chains run from scan_in to scan_out, lockup latches between clocks; faults: [lrange $chain_faults 0 4]"
set shortest 0
set longest 0
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
}
result [expr {$shortest > 0 && $longest - $shortest <= max(1, ceil($chain_spread * $shortest))}] \
  scan_balance "lengths $shortest .. $longest flops (spread at most [expr {int($chain_spread * 100)}]% or 1)"
set chained_spares [lmap name $spare_flops {expr {[dict exists $visited $name] ? $name : [continue]}}]
result [expr {[dict size $visited] == $all_flops && $all_flops > 0 && ![llength $chained_spares]}] scan_coverage \
  "[dict size $visited] of $all_flops flops on a chain; [llength $spare_flops] spare flops, on a chain: $chained_spares"

# routing layers of the flow
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set settings 0
set wrong_layers {}
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr settings
    lassign [split $range -] low high
    set low_layer [$tech findLayer $low]
    set high_layer [$tech findLayer $high]
    if {$low_layer eq "NULL" || $high_layer eq "NULL"
        || [$low_layer getRoutingLevel] < 1 || [$high_layer getRoutingLevel] > $top_level} {
      lappend wrong_layers "[file tail $script]: $range"
    }
  }
}
if {[file extension $layout] eq ".odb"} {
  set stored [$block getMaxRoutingLayer]
  if {$stored < 1 || $stored > $top_level} {
    lappend wrong_layers "layout: highest routing level $stored"
  }
}
result [expr {$settings > 0 && [llength $wrong_layers] == 0}] routing_layers \
  "$settings signal layer settings in flow/, all within M1-$top_signal_layer; wrong: $wrong_layers"

finish
